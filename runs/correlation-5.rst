RC correlation of the derivative on its final grid
==================================================

runs/correlation-4.rst traced the derivative's miss of ``rc_correlation`` on seg16-1 and seg16-2 (-5.1% and -5.2% of
wire capacitance, limit 5%) to wire density, with 20 M5 strap sets a pair period. seg16-4, the derivative's final
layout, doubled the M5 straps for the flow's own drop (doc/plan.rst, section Derivative: 16 segments, Power grid).
This record gives the check on seg16-4 and on two layouts built to lower the miss at its causes. No layer value, check
or limit was changed: the base's measured layer capacitance judges the derivative (doc/plan.rst, section Wire
estimates and stage margins).

What was run
------------

- seg16-4 rebuilt from an empty build folder on commit 66721d2 at 8 threads, with every stage's figures as in
  runs/seg16-4.rst (setup +28.7 ps and hold +15.0 ps at FF after the ECO, 172,442 instances), and
  ``make LEVEL=color_corrector_seg16 own-checks`` on it.
- Two scratch layouts from the same commit at 8 threads, from synthesis to the final database, each followed by
  ``own-checks`` and ``make ir``: seg16-d55 with the placement density at 0.55 (0.62 in the flow), and seg16-d55s30
  with that density and 30 M5 strap sets a pair period in place of 40. They are not kept.
- ``scripts/rc_breakdown.tcl`` and ``rc_breakdown.py`` on the three final databases, with the SPEF that the check's
  sign-off view extracted.

Results
-------

================== ======= ======= =========== ========== ======== ======== ====== ============ ============== =====
Layout             Place   M5 sets Wire cap.   Slack at   Setup    Hold FF  SLVT   Stage        Flow drop      Around
                   density         (limit 5%)  worst      (ECO)    (ECO)           margins      VDD / VSS      um/um2
================== ======= ======= =========== ========== ======== ======== ====== ============ ============== =====
seg16-2            0.62    20      -5.2%       +62.9 ps   n/a      n/a      n/a    FAIL         1.85 / 1.67%   8.29
seg16-4            0.62    40      -7.2%       -9.9 ps    +28.7    +15.0    16.1%  PASS +19.2   see signoff-6  8.16
seg16-d55          0.55    40      -5.7%       -10.6 ps   +19.8    +14.8    18.7%  PASS +17.2   1.01 / 0.90%   7.77
seg16-d55s30       0.55    30      -5.5%       +16.6 ps   +27.4    +12.7    20.8%  FAIL +107.7  1.21 / 1.19%   7.82
================== ======= ======= =========== ========== ======== ======== ====== ============ ============== =====

Setup and hold are the flow's figures after the ECO, in ps. SLVT is the share without taps. The slack column is the
check's slack part, worst over the 200 endpoints; none of the four has an endpoint beyond 20 ps. seg16-2's figures
are from runs/seg16-2.rst. On seg16-d55s30 the stage margins fail at synthesis and placement, on the enable of lane
1's normalizer input clock gate (+107.7 ps optimistic net of margin), which was not traced. Every other own check
passed on all three new layouts.

Where the capacitance is
------------------------

By the breakdown, estimate minus extraction as a share of the extracted total, with the same two terms as in
correlation-4 (global-route trees against routed length, and routed length against extraction per um):

=============================== ========== ========== ========== ============
Term                            seg16-2    seg16-4    seg16-d55  seg16-d55s30
=============================== ========== ========== ========== ============
all nets                        -5.18%     -7.18%     -5.71%     -5.53%
global route against routed     +3.53      +4.18      +3.20      +2.94
routed against extraction       -8.71      -11.35     -8.90      -8.47
signal ground, fF per routed um 0.1250     0.1277     0.1253     0.1234
signal coupling, fF per um      0.049      0.0511     0.0488     0.0501
=============================== ========== ========== ========== ============

Doubling the M5 straps costs 2.0 points, nearly all in the price per routed um. At equal density of the signal wire
around a net, seg16-4's ground capacitance per um is 2 to 3% above seg16-2's (0.1161 against 0.114 fF/um at 4 to 8
um/um2, 0.1333 against 0.129 at 8 to 12): the density measure counts only other signal nets, and the straps, which
now take 28% of M5, add ground capacitance to the wires of M4 and M6 beside and across them and to the M5 wires
between them. The global route also sees the straps as M5 capacity lost and plans 6.8% of the signal wire on M5,
where the router lays 15.4%; the estimate prices the planned layers.

Lowering the placement density to 0.55 lowers the density around the nets from 8.16 to 7.77 um/um2 and gains 1.5
points, and 30 strap sets in place of 40 gain 0.2 more, within the spread between draws that correlation-4 saw (0.4
points). Neither reaches 5%, and each costs the layout: 8.9 ps of setup and 2.6 points of SLVT at 0.55, and at 0.55
with 30 sets the stage margins fail.

Outcome
-------

With three layouts built to lower the miss at its causes (a larger core on seg16-2, a lower placement density on
seg16-d55, a lower density with fewer straps on seg16-d55s30), none met the 5% limit. The derivative keeps seg16-4,
whose grid meets the flow's own drop stage and whose other own checks pass, and ``rc_correlation`` stays open on it
at -7.2% in signoff/pending (row ``own_checks:color_corrector_seg16:rc_correlation``). The estimate on the derivative
reads 7% light in wire capacitance, and its slack part stays within 20 ps (-9.9 ps at worst), so the stage figures of
the derivative are not more than 20 ps optimistic (the stage margins check passed at +19.2 ps).

What would close it within the plan's rule is a layout whose wiring and supply metal resemble the base's around each
net, which the derivative's larger logic on the same macros does not give, or layer values measured on the
derivative, which the plan rules out.

Not checked
-----------

- Each scratch setting was drawn once. The draws differ by up to 0.4 points (correlation-4), so the gain of 30 strap
  sets over 40 is not separated from the draw.
- The stage-margin miss of seg16-d55s30 was not traced.
- No sign-off ran on the scratch layouts, only the own checks and the flow's drop stage.

Later
-----

Release 1.2 replaced the rule that the base's layer values judge the derivative. The layer capacitance is now fitted
over every signal net of the first respin layouts of both levels, each with its own grid, and judged on later layouts
of each level (doc/plan.rst, section Respin, Wire RC). With it the derivative's check passed on seg16-7 and seg16-8
(-0.5% and -0.8% of wire capacitance, runs/rc-fit.rst), and its row in signoff/pending went.
