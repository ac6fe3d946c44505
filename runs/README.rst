Runs
====

Each row is one run of the flow on the commit named, at SS with 5% OCV and 30 ps setup uncertainty. Slack is setup
slack on ``clk`` from the flow's own report at that stage, with ideal clocks before the clock tree. Area is the design
area (standard cells, taps and macros). The record of each run that decided something is named in the first column.

=================================== ========== ============ =========== ========== ========== ======== ===== =========== ==========
Run                                 Commit     Stage        WNS (ps)    TNS (ps)   Hold (ps)  Overflow DRC   Area (um2)  Instances
=================================== ========== ============ =========== ========== ========== ======== ===== =========== ==========
synth-1 (segments.rst)              <118ba2a   synthesis    not kept    not kept   n/a        n/a      n/a   not kept    127,782
synth-2 (segments.rst)              118ba2a    synthesis    n/a         n/a        n/a        n/a      n/a   36,640      109,328
place-1 (place-1.rst)               1b2d21e    placement    +59.3       0          not run    n/a      n/a   39,514      126,668
synth-3 (rtl-1.rst)                 fb599a6    synthesis    n/a         n/a        n/a        n/a      n/a   not kept    104,796
route-1 (correlation-1.rst)         fb599a6    GDS          not kept    not kept   not kept   0        0     not kept    not kept
route-2 (route-2.rst)               fb599a6    GDS, views   +30.0       0          +6.6       0        0     not kept    130,219
route-3 (route-3.rst)               2c45c75    GDS, views   +27.2       0          +6.1       0        0     39,765      130,292
signoff-1 (signoff-1.rst)           2c45c75    sign-off     pass        pass       pass       n/a      no    n/a         n/a
route-4 (route-4.rst)               25f7cd7    GDS, views   +26.9       0          +4.3       0        0     39,781      130,355
signoff-2 (signoff-2.rst)           25f7cd7    sign-off     +36.2       0          +3.5       n/a      2,423 n/a         n/a
route-5 (route-5.rst)               f2d9c85    GDS, views   +30.4       0          +9.7       0        0     39,863      131,284
signoff-3 (signoff-3.rst)           f2d9c85    sign-off     pass        pass       pass       n/a      0     n/a         n/a
route-6 (route-5.rst)               5dd942d    GDS, views   +32.4       0          +9.3       0        0     39,855      131,330
signoff-4 (signoff-4.rst)           c5e7100    sign-off     +42.9       0          +8.9       n/a      0     n/a         n/a
route-7 (route-7.rst)               250101b    GDS, views   +23.1       0          +7.0       0        0     not kept    132,019
route-8 (route-7.rst)               0113a2e    GDS, views   +30.0       0          +8.0       0        0     39,928      132,333
signoff-5 (signoff-5.rst)           fc2e630    sign-off     +43.6       0          +7.8       n/a      0     n/a         n/a
release-1 (release-1.0.rst)         bf5ae75    sign-off     +43.6       0          +7.8       n/a      0     n/a         n/a
seg16-1 (seg16-1.rst)               0dfd8b9    GDS          +15.5       0          +15.1      0        0     45,096      172,011
seg16-2 (seg16-2.rst)               1d680ea    GDS          +26.2       0          +12.4      0        0     not kept    not kept
seg16-3 (seg16-3.rst)               911f5cb    GDS, views   +26.2       0          +12.9      0        0     44,723      168,187
seg16-4 (seg16-4.rst)               66721d2    GDS, views   +28.7       0          +15.0      0        0     45,193      172,442
seg16-d55 (correlation-5.rst)       66721d2+   GDS          +19.8       0          +14.8      0        0     44,842      169,614
seg16-d55s30 (correlation-5.rst)    66721d2+   GDS          +27.4       0          +12.7      0        0     44,836      168,618
signoff-6 (signoff-6.rst)           66721d2    sign-off     +43.6       0          +7.8       n/a      0     n/a         n/a
signoff-7 (signoff-7.rst)           9659d61    sign-off     +38.4       0          +14.4      n/a      0     n/a         n/a
release-2 (release-1.1.rst)         4ab6472    sign-off     +38.4       0          +14.4      n/a      0     n/a         n/a
seg16-g55s30 (clock-gate-trace.rst) 176deda+   GDS          +21.3       0          +14.8      0        0     not kept    171,888
seg16-g62s40 (clock-gate-trace.rst) 176deda+   GDS          +17.7       0          +14.9      0        0     not kept    171,396
seg16-g62s30 (clock-gate-trace.rst) 176deda+   GDS          +24.9       0          +14.8      0        0     not kept    171,541
route-9 (route-11.rst)              220e61e+   GDS          +22.7       0          +12.4      0        0     40,230      136,869
seg16-5 (route-11.rst)              220e61e+   GDS          +22.3       0          +15.0      0        0     44,909      170,658
route-10 (route-11.rst)             8f33fd6    GDS          +47.2       0          +14.5      0        0     40,718      141,219
seg16-6 (route-11.rst)              8f33fd6    GDS          +25.2       0          +14.8      0        0     45,192      173,246
route-11 (route-11.rst)             c383723    GDS, views   +46.9       0          +12.3      0        0     40,377      137,217
seg16-7 (route-11.rst)              c383723    GDS          +32.0       0          +14.7      0        0     45,226      173,379
seg16-8 (route-11.rst)              176deda    GDS, views   +39.3       0          +12.3      0        0     44,896      169,174
signoff-8 (signoff-8.rst)           db1a7f6    sign-off     +57.5       0          +12.3      n/a      0     n/a         n/a
signoff-9 (signoff-9.rst)           db1a7f6    sign-off     +49.7       0          +11.9      n/a      0     n/a         n/a
release-3 (release-1.2.rst)         00c9ed5    sign-off     +57.5       0          +12.3      n/a      0     n/a         n/a
release-4 (release-1.2.rst)         00c9ed5    sign-off     +49.7       0          +11.9      n/a      0     n/a         n/a
signoff-10 (signoff-10.rst)         1e8f8ce    sign-off     +57.5       0          +12.3      n/a      0     n/a         n/a
signoff-11 (signoff-10.rst)         1e8f8ce    sign-off     +49.7       0          +11.9      n/a      0     n/a         n/a
route-12 (route-13.rst)             3937a7a    drop stage   not kept    not kept   not kept   0        0     not kept    not kept
seg16-9 (route-13.rst)              3937a7a    GDS          +39.3       0          +12.3      0        0     44,896      169,174
route-13 (route-13.rst)             398ff82    GDS, views   +30.4       0          +12.2      0        0     40,481      137,800
seg16-10 (route-13.rst)             398ff82    GDS, views   +29.2       0          +12.3      0        0     45,045      170,216
signoff-12 (signoff-12.rst)         4321c00    sign-off     +39.4       0          +11.0      n/a      0     n/a         n/a
signoff-13 (signoff-12.rst)         4321c00    sign-off     +37.6       0          +12.8      n/a      0     n/a         n/a
release-5 (release-1.2.1.rst)       c786b90    sign-off     +39.4       0          +11.0      n/a      0     n/a         n/a
release-6 (release-1.2.1.rst)       c786b90    sign-off     +37.6       0          +12.8      n/a      0     n/a         n/a
eco1-route-13 (eco1.rst)            931d872    metal change +39.4       n/a        +10.4      n/a      0     as route-13 137,800
eco1-seg16-10 (eco1.rst)            dd12b21    metal change +37.6       n/a        +12.8      n/a      0     as seg16-10 170,216
signoff-14 (signoff-14.rst)         6cf5773    sign-off     +39.4       0          +10.4      n/a      0     n/a         n/a
signoff-15 (signoff-14.rst)         8c73878    sign-off     slew miss   n/a        n/a        n/a      n/a   n/a         n/a
signoff-16 (signoff-14.rst)         dd12b21    sign-off     +37.6       0          +12.8      n/a      0     n/a         n/a
release-7 (release-1.3.rst)         4af3f90    sign-off     +39.4       0          +10.4      n/a      0     n/a         n/a
release-8 (release-1.3.rst)         4af3f90    sign-off     +37.6       0          +12.8      n/a      0     n/a         n/a
seg16-11, first (route-14.rst)      e9f1f73    clock tree   SLVT 28.7%  n/a        n/a        n/a      n/a   n/a         169,987
route-14 (route-14.rst)             98bfb56    GDS, views   +26.5       0          +12.5      0        0     40,390      137,869
seg16-11 (route-14.rst)             98bfb56    GDS, views   +24.1       0          +14.4      0        0     44,896      171,024
signoff-17 (signoff-17.rst)         98bfb56    sign-off     +33.9       0          +12.5      n/a      0     n/a         n/a
signoff-18 (signoff-17.rst)         98bfb56    design fail  +34.2       0          +11.5      n/a      n/a   n/a         n/a
signoff-19 (signoff-19.rst)         f773f15    sign-off     +34.2       0          +11.5      n/a      0     n/a         n/a
signoff-20 (signoff-19.rst)         f773f15    sign-off     +33.9       0          +12.5      n/a      0     n/a         n/a
=================================== ========== ============ =========== ========== ========== ======== ===== =========== ==========

Synthesis reports its own slack without wires, which was far from the placed figure, so the table leaves it out. From
route-2 on, the WNS and hold are the routed figures (hold at FF), overflow counts global routing edges over their real
capacity, DRC counts the router's violations, and instances leave out fill and decap. Sign-off rows give the command's
own timing and, for DRC, the markers it judges; signoff-1 was stopped before its DRC check. From route-5 on, the routed figures are those after the hold ECO, and the outline is the frozen one. From route-7 on, the
layer capacitance is the one measured on route-6 (correlation-3.rst). route-1 and route-2 ran with the flow scripts that
landed in 8cd355d, and with a copy of the constraints that named 12 ``clk`` scan chains.

The seg16 rows are the derivative, ``color_corrector_seg16``. seg16-4 was first built on commit f8f2622 and rebuilt
from an empty folder on 66721d2 with the same figures at every stage; its area and instances are the rebuild's.
seg16-d55 and seg16-d55s30 are scratch layouts of 66721d2 with other settings (placement density 0.55, and 30 M5
strap sets), not kept. signoff-6 is the base's sign-off on route-8's layout rebuilt from an empty folder.

Release 1.2's layouts start at route-9 and seg16-5. Their commits carry spares from route-10 and seg16-6 on, 25 M5
strap sets and the layer values fitted over all nets (rc-fit.rst). route-9 and seg16-5 ran on 220e61e with 30 sets
and the base's raised hold margins as local changes. The seg16-g rows are scratch layouts of the derivative with its
clock gate lead at 88 ps, at other densities and strap counts, not kept. signoff-8 is the base's sign-off on route-11's
layout rebuilt from an empty folder, and signoff-9 the derivative's on seg16-8's. Both judge the drop fed from the bump
plan (bump-plan.rst).
release-3 and release-4 are the release runs of the sign-off command on commit 00c9ed5, base and derivative, both
SIGNOFF FAIL on the drop fed from the registered bump plan alone (release-1.2.rst). signoff-10 and signoff-11 are
``make signoff`` of the base and the derivative from an empty build folder on commit 1e8f8ce, whose build inputs are
the release commit's.

Release 1.2.1's layouts are route-13 and seg16-10, with the spare islands' production masters swapped in place on the
routed layout and 30 M5 strap sets a pair period on both levels (route-13.rst). Their area is the route stage's
design area, before the swap, which adds 51 and 56 um2 of spare area. route-12, at 25 sets, was taken to the drop
stage only, which read 1.91% on VSS at 22 um landings (landings.rst). seg16-9 is seg16-8 with the spares swapped, byte for byte
seg16-8 up to the ECO. signoff-12 and signoff-13 are ``make signoff`` of the base and the derivative from an empty build
folder on commit 4321c00, both SIGNOFF PASS with all ten own checks passing (signoff-12.rst). release-5 and release-6 are the
release runs of the sign-off command on commit c786b90, base and derivative, both SIGNOFF PASS (release-1.2.1.rst).

Release 1.3's layouts are eco1-route-13 and eco1-seg16-10, the change eco1 made on the final databases of route-13
and seg16-10 in metal alone, with the changed nets routed alone (eco1.rst). The change adds, removes and moves no cell,
so their area and instances are the release layouts'. The flow does not time a change again, so their setup and hold
are those of their sign-off runs, signoff-14 and signoff-16, at SS and FF, and DRC counts the violations of the route of
the changed nets.

Release 1.4's layouts are route-14 and seg16-11, both levels laid out again from the RTL of revision 3 on release
1.2.1's outlines, grids, landings and islands (route-14.rst). The first derivative layout of the new RTL stopped at the
clock tree stage's SLVT check, and the derivative's tree stage now repairs failing paths only. seg16-11's drop stage
reads 1.90% on VSS against its 1.8% rule, so its supply decks were not built. signoff-17 is ``make signoff`` of the base
on commit 98bfb56 from an empty build folder, SIGNOFF PASS with all ten own checks passing (signoff-17.rst).
signoff-18, the derivative's, fails the design check on its 13 bench runs against the command's 12; its figures are
from its reports, since it had not ended when recorded. After the reset-edge checks joined the resets run (commit e84e88a), signoff-19
and signoff-20 signed off the derivative and the base on the same layouts in the same clone, brought to commit
f773f15, both SIGNOFF PASS with all ten own checks passing (signoff-19.rst).
