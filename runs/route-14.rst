Reset-edge layouts: route-14 and seg16-11
=========================================

Release 1.4 lays out both levels again from the RTL of revision 3, which qualifies the reset edges of both domains,
holds STATUS.core_ready low until the ring has seen each core reset and gives the interpolator's carried lattice
enable one name (doc/interface.rst, section Revisions). Outlines, pin plans, grids, landings, islands, clocks, budgets,
modes and stage margins are release 1.2.1's. Each layout was built from synthesis to the final database at 8 threads,
beside the other level.

Derivative: the tree stage's SLVT check
---------------------------------------

The first derivative layout of the new RTL (commit e9f1f73) stopped at the clock tree stage::

    stage cts: instances 169987 (10830 taps), SLVT 48758, share 28.7% of all, 30.6% without taps
    Error: cts.tcl, 213 stage cts: SLVT share 28.7% is over the 28% limit

seg16-10 had left the same stage at 18.1%. Hold repair was looked at first and was not the cause: counts around each
repair showed 34,152 SLVT cells before setup repair, 48,758 after it and 48,758 after hold repair, whose 16,457
buffers are LVT. The setup repair's table showed the cause. Its first row, which sizes every cell at once, was kept,
although it cut the worst slack from 53.7 to 25.6 ps and raised the endpoints under the 85 ps margin from 80 to 710;
on seg16-10 and on the base that row was taken back (``1sx``)::

        0 |  0 |  0 |   0 | 0 | 0 | +0.0% | 53.668 |  -298.4 |  80 | u_core.u_lane0.u_norm.u_input_load_gate.u_icg/ENA
       1s |  0 |  0 |   0 | 0 | 0 | +0.0% | 25.623 | -7363.7 | 710 | u_core.u_lane0.u_norm.u_input_load_gate.u_icg/ENA

The worst endpoint at the tree is the same on both RTLs, the load gate of range normalization's first stage, whose enable
comes from ``vid_in_tuser`` after its 425 ps input delay. The new RTL moved the placement, and the tree stage started 17 ps
lower there (53.7 against 70.9 ps).

Two trials started from the same placement in scratch folders and were taken to the final layout:

================================ ============== ============ ============ ============= ============
Tree stage setup repair          Tree stage     Global route Global route Route (ps)    Hold FF
                                 SLVT share     WNS (ps)     SLVT share                 after ECO
================================ ============== ============ ============ ============= ============
as before (first layout)         28.7%, stopped n/a          n/a          n/a           n/a
without threshold swaps          19.4%          +18.1        17.9%        +23.9         +14.5
failing paths only               20.3%          +28.1        19.5%        +25.0         +14.3
seg16-10 (release 1.2.1)         18.1%          +27.4        16.8%        +29.2         +12.3
================================ ============== ============ ============ ============= ============

Without threshold swaps the repair resized 28,752 cells instead (20,407 up, 8,345 down) and global routing ended
10 ps lower. With failing paths only (``-few_cells``) the tree stage changed no cell, since no endpoint failed, and
global routing's repair closed the margin. The derivative takes the second (``cts_setup_failing_only`` in
flow/settings_seg16.tcl, commit ee9b0f8). The base keeps its tree stage repair, which took that row back on the new
RTL too.

Layouts
-------

Both layouts were built by ``make final views supply_deck`` in a fresh clone of commit 98bfb56 with an empty build
folder, side by side at 8 threads each, and ``make signoff`` then signed them off in that clone (runs/signoff-17.rst).

============ ========= ====== ======= ======== ============= ============ =================================
Layout       Commit    Setup  Hold FF SLVT     Drop at the   Instances    Use
                       (ps)   (ps)    share    landings      routed
============ ========= ====== ======= ======== ============= ============ =================================
route-13     398ff82   +30.4  +12.2   21.5%    1.72 / 1.60   137,800      releases 1.2.1 and 1.3, base
seg16-10     398ff82   +29.2  +12.3   17.9%    1.47 / 1.54   170,216      releases 1.2.1 and 1.3, derivative
route-14     98bfb56   +26.5  +12.5   18.1%    1.59 / 1.46   137,869      release 1.4, base
seg16-11     98bfb56   +24.1  +14.4   17.9%    1.44 / 1.90   171,024      release 1.4, derivative
============ ========= ====== ======= ======== ============= ============ =================================

Setup and hold are the flow's figures after the ECO at SS and FF, the SLVT share leaves taps out, and the drop is the
flow's stage at the landings, VDD / VSS, at 252 mW (route-14) and 261 mW (seg16-11) of the timer's default activity.
Synthesis gave 104,754 cells (19,275 registers) on the base and 127,381 (25,623) on the derivative. The spare swap
swapped 952 and 1,029 cells and moved 1,025 and 1,137 by 3.08 and 2.59 um at most, with no router or antenna
violation.

The derivative's drop
---------------------

seg16-11's drop stage fails its 1.8% rule on VSS::

    ir: VDD fed at its landings, worst drop 10.1 mV, 1.44% against 1.8%
    ir: VSS fed at its landings, worst drop 13.3 mV, 1.90% against 1.8%

Fed at every M9 strap the same rail reads 1.70%, so most of the drop lies below M9, in the rails and M5 straps. The
worst point is a row segment at (180.9, 152.8) um in the dense band between the macro rows, under about 100 cells of
lane arithmetic (60 FAx1 among them, 17 of them SLVT) within 12 by 8 um. The layout of the previous RTL with the same
flow (commit ee9b0f8) read 1.53% and 1.59% there, so the RTL's small changes moved the placement enough to form the
spot. The requirement's 2% per rail still holds at the flow's activity, and sign-off's ir check judges both rails at
its workload. The rule's margin is not met, which stays open in signoff/pending with this figure, and the derivative's
supply decks and hand-off folder, which follow the drop stage, were not built. No change of the grid, the landings or
the placement was tried for it before release.
