RC correlation of the derivative traced
=======================================

The 16-segment derivative, ``color_corrector_seg16``, is judged by ``rc_correlation`` with the base's layer
capacitance, which was measured on route-6 and is not fitted again (doc/plan.rst, section Wire estimates and stage
margins). The base read -4.4% of wire on route-8. Both derivative layouts miss the 5% limit by a little, and seg16-2
also misses on slack (runs/seg16-1.rst, seg16-2.rst)::

    seg16-1  rc_correlation: FAIL wire capacitance -5.1% (estimate 207.2 pF, extracted 218.3 pF, limit 5%),
             slack -13.1 ps at worst over 200 endpoints, 0 beyond 20 ps
    seg16-2  rc_correlation: FAIL wire capacitance -5.2% (estimate 204.8 pF, extracted 216.0 pF, limit 5%),
             slack +62.9 ps at worst over 200 endpoints, 15 beyond 20 ps

This record traces both misses. No flow setting, layer value or check was changed.

What was run
------------

- ``scripts/rc_breakdown.tcl`` on the final databases and sign-off SPEF files of route-8, seg16-1 and seg16-2 (copies
  of their build folders). It repeats the check's global route and writes, for every net, the estimated and the
  extracted wire capacitance, the routed and the global-route length by layer, the vias, the routed length over the
  macros, whether the global-route stage's congestion report names it, and its routed segments.
  ``scripts/rc_breakdown.py`` sums these by class and layer, splits the SPEF into ground and coupling capacitance,
  and maps the wire density around each net.
- ``scripts/rc_trace.tcl`` and ``rc_trace.py`` on seg16-2, global-route estimate against extraction, for the 15
  endpoints beyond 20 ps.
- Three scratch layouts of the derivative from seg16-2's netlist, with the flow of commit 9532f4a at 4 threads:
  seg16-t1 with the settings as they stand, seg16-t2 and seg16-t3 with the placement density at 0.55 and 0.58. Each
  ran from the floorplan to the final database and then the check's sign-off and estimate views. They are not kept.

Where the capacitance is
------------------------

The difference (estimate minus extraction) by net class, as a share of each layout's extracted total:

=============================== ========== ========== ==========
Nets                            route-8    seg16-1    seg16-2
=============================== ========== ========== ==========
all                             -4.41%     -5.06%     -5.18%
signal                          -4.65      -5.27      -5.38
clock, with the rule or not     +0.24      +0.22      +0.20
signal, under 5 um routed       -0.63      -0.72      -0.73
signal, 5 to 20 um              -1.42      -1.20      -1.24
signal, 20 to 50 um             -0.99      -1.15      -1.30
signal, 50 to 150 um            -1.53      -2.07      -1.99
signal, over 150 um             -0.08      -0.13      -0.11
signal, over the macros         -0.81      -0.67      -0.56
signal, in congested gcells     -0.38      -0.27      -0.27
=============================== ========== ========== ==========

No class carries the miss. Every length class of signal nets reads 4 to 8% light on its own. The clock nets read 3 to
5% heavy, and the 20 to 30 nets with the double-spacing rule (0.3 pF) agree within 2.1%. The nets over the macros read
lighter than the rest, and the 644 to 743 nets that cross congested gcells, all at the mouths of the macro channels,
hold less than 0.4 points. The derivative's extra 0.6 to 0.8 points lie mostly in the nets of 20 to 150 um, of which
it has about 30% more than the base.

The miss splits into two terms. The first prices the estimate's global-route trees and the routed wire at the same
layer values, and the second compares the routed wire so priced with the extraction:

=============================================== ========== ========== ==========
Term, share of the extracted total              route-8    seg16-1    seg16-2
=============================================== ========== ========== ==========
global route against routed length              +2.66%     +3.76%     +3.53%
routed length against extraction (per um)       -7.07      -8.82      -8.71
=============================================== ========== ========== ==========

The global route is longer than the routed wire in every layout, so no router detour is missed on balance. The whole
miss is per micron. Even on route-8 the routed wire extracts 7% above the layer values. Those were measured on nets of
5 um and more that keep to one layer, while most nets change layers and reach pins (1.2 vias per routed um), and the
nets under 5 um extract at 0.176 fF/um.

By layer, the derivative routes its signal wire much as route-8 does, and the single-layer nets (those of
``scripts/layer_rc_fit.py``) extract heavier on M2, M4 and M6:

===== ============================= =============================== ==========
Layer Routed share (8 / s1 / s2)    Fit, fF/um (8 / s1 / s2)        Used
===== ============================= =============================== ==========
M2    15.2 / 14.9 / 14.9%           0.148 / 0.163 / 0.164           0.153
M3    24.6 / 24.0 / 24.1%           0.154 / 0.158 / 0.156           0.154
M4    18.3 / 19.2 / 19.7%           0.164 / 0.176 / 0.176           0.163
M5    16.4 / 16.4 / 16.3%           0.163 / 0.170 / 0.162           0.168
M6    17.8 / 16.5 / 16.2%           0.150 / 0.152 / 0.158           0.142
M7    7.7 / 9.0 / 8.9%              0.178 / 0.169 / 0.160           0.171
===== ============================= =============================== ==========

The shift of layer shares moves the priced wire by 0.3 to 0.4% per um. It does not explain the heavier extraction.

Wire density
------------

Split by the SPEF, the derivative's signal wire carries about 3% more ground capacitance per routed um than route-8's
(0.1250 and 0.1245 against 0.1213 fF/um) and the same coupling (0.049 fF/um). The ground part follows the wire
around each net. We measured that as the routed wire of other nets on the layers just below and above, in um per um2
of the 2 um tiles that the net crosses, weighted by its length in each tile. For signal nets of 2 um and more, with
capacitance in fF per routed um:

============================== ================ ================ ================
Density around the net         route-8          seg16-1          seg16-2
(um/um2)                       wire, ground     wire, ground     wire, ground
============================== ================ ================ ================
under 4                        17%, 0.094       14%, 0.095       14%, 0.096
4 to 8                         42%, 0.112       35%, 0.113       34%, 0.114
8 to 12                        31%, 0.130       34%, 0.131       35%, 0.129
over 12                        10%, 0.139       18%, 0.137       17%, 0.136
mean density                   7.39             8.32             8.29
extracted                      0.1695           0.1731           0.1729
route-8's values at this mix   0.1695           0.1730           0.1729
============================== ================ ================ ================

Ground capacitance per um rises by half from the sparsest class to the densest, on the same curve in all three
layouts. The derivative has 12% more wire around its nets, and route-8's values per class, weighted by the
derivative's mix, give its extraction per um within 0.1%. The derivative's cells fill 35.5 to 37.5% of the core
outside the macros against 33.1% on the base, since the 16 macros are the same 22,472 um2 and the cells grew by
28 to 30%. seg16-2's larger core (52.5% against 54.5%) left the density around the nets where it was (8.29
against 8.32).

The estimate per routed um rises too, by 1.1 to 1.4%, because the global-route trees of the derivative are
relatively longer (the first term above). Net of that, the derivative reads 0.6 to 0.8 points lighter than route-8.

The slack miss on seg16-2
-------------------------

Ten of the 15 endpoints beyond 20 ps are result and curvature bits of both lanes' gamma evaluators, estimated at 109
to 136 ps of slack and extracted 22 to 63 ps lower. The others are ``u_commit_core.state[0]`` and ``state[1]``, the
input load gate of lane 0's normalizer, ``u_loader_core.result_rdata[52]`` and ``u_lut.vertex[66]``. Along
``u_lane0.u_gamma.u_eval_b.curvature_2[5]``, stage by stage (est. is the global-route estimate, ext. the extraction):

::

    point                       slew est/ext (ps)   delay est/ext (ps)   wire est/ext (fF)   Rpi est/ext (kOhm)
    bypass_1/QN (SDFHx1)        105.1  115.3        113.8  120.1         5.98   7.47         0.18  0.21
    rebuffer3178/Y (BUFx3)       74.8   85.8         57.2   61.5        15.99  19.83         0.58  0.61
    rebuffer4322/Y (BUFx3)      112.3  126.6         55.4   53.9        19.64  23.40         1.11  1.63
    rebuffer4323/A (wire)       141.3  188.7         31.2   50.6
    rebuffer4323/Y (BUFx3)       98.4  110.6         58.4   62.4        15.52  18.30         0.59  0.71
    rebuffer14240/Y (INVx1)     145.5  176.2         65.1   71.8        12.84  15.40         0.64  1.20
    rebuffer14239/A (wire)      147.2  183.5          9.2   20.4
    slack estimate 125.35 ps, extracted 62.45 ps; data path cells -25.8 ps, wires -37.1 ps

The cells are the same in both views. No net on these paths is a detour, since none is routed more than 1% longer
than its global route. The delay is lost on long wires driven by small repair buffers, for two reasons:

- The router puts part of a long net on lower layers than the global route did. ``net14224`` (rebuffer14240, 80 um)
  has 55 um on M6 in the global route and is routed as 29 um of M2 and 49 um of M4, so the resistance of its pi
  model nearly doubles (0.64 to 1.20 kOhm). ``net4322`` (108 um) carries 41 um on M2 and M3 against 17 um planned.
- The repair inverters of a bus run side by side. ``net12740`` (44 um, on M5 to M7 in both views) extracts 11.1 fF
  against 6.8 fF estimated, 3.2 fF of it coupling to ``net12732``, the first net of ``result[4]``'s inverter pair.

On six result bits of lane 1's u_eval_g, the last inverter pair (INVx1 into INVx1) and its two nets of 44 to 77 um
carry 16 to 48 ps of each endpoint's 22 to 55 ps. ``result[13]`` ends:

::

    rebuffer12740/Y (INVx1)      82.5  127.3         43.9   62.1         6.80  11.11         0.40  0.38
    rebuffer12741/Y (INVx1)     107.7  151.7         62.6   82.3        11.46  15.19         0.68  0.93
    result[13]/D (wire)         109.4  156.7          7.9   15.7

The repair cells named here were put in at placement (they are in seg16-2's ``place.def``), and the clock tree stage
sized rebuffer14239 down from INVx2 to INVx1. With 109 to 136 ps of estimated slack, no later repair looked at these
paths, and with the global-route repair held to failing paths the 200 worst endpoints of seg16-2 reach 89 ps of
extracted slack (seg16-1: 49 ps), so these paths enter the check. On seg16-t1, with the full repair that the flow now
keeps (runs/seg16-2.rst), the slack part reads -12.1 ps at worst and none beyond 20 ps.

Cause
-----

The capacitance miss is a matter of wire density. The derivative places 28 to 30% more cell area around the same
macros, and its wires have 12% more wire on the layers above and below them. The extraction gives such wires more
ground capacitance per um, on the same curve as the base's, while the layer values hold route-6's density. The
estimate takes no density into account, so the derivative reads 0.6 to 0.8 points lighter than the base and lands at
-5.1 and -5.2%. The clock nets, the nets over the macros, congestion, the layer shares and router detours were each
ruled out above.

The slack miss on seg16-2 comes from weak repair inverters on wires of 40 to 120 um, which the extraction prices 10 to
63% heavier than the estimate because the router moves them to M2 and M4 or routes them beside the other bits of
their bus. Small drivers turn that into up to 47 ps of slew at a pin. These paths reach the check only when the
global-route repair leaves slack on paths that met.

Changes considered
------------------

Lowering the placement density is the only flow change found that acts on the cause. It was measured on the scratch
layouts, one draw each:

========== ======= =============== ========= ========== ======== ========= =========== ======== =====
Layout     Place   Estimate / ext. Wire      Slack      Beyond   Around    Signal wire WNS      SLVT
           density (pF)            capacit.  at worst   20 ps    (um/um2)  (mm)        (ps)
========== ======= =============== ========= ========== ======== ========= =========== ======== =====
seg16-t1   0.62    204.7 / 215.9   -5.2%     -12.1 ps   0        8.23      1,171       +26.2    16.8%
seg16-t3   0.58    213.8 / 224.7   -4.8%     +20.4 ps   2        8.32      1,214       +24.9    16.8%
seg16-t2   0.55    211.5 / 221.0   -4.3%     -11.2 ps   0        7.88      1,213       +20.4    19.4%
========== ======= =============== ========= ========== ======== ========= =========== ======== =====

WNS is the flow's routed figure after the ECO, and SLVT the share without taps. At 0.55 the check passes, with 0.7
points to spare, at a cost of 3.6% more routed wire, 2.4% more extracted capacitance, 5.8 ps of WNS and 2.6 points
of SLVT. At 0.58 the capacitance passes and the slack part fails, at the input load gate of lane 1's normalizer,
which was not traced. The density around the nets of seg16-t3 did not fall, so part of its gain may be the draw.

We do not count this change as founded. It spends wire, power and slack of the layout to make the estimate agree,
and the gain at 0.58 is not separated from the spread between draws. It was not applied. Nothing else was found:

- a larger core did not lower the density (seg16-2);
- the clock nets, with or without the rule, read heavy and push the other way;
- the global-route trees are already longer than the routed wire, so no layer or adjustment setting of the global
  route is founded on this trace;
- the via count per um is the same on both levels (1.18 to 1.20).

Within the plan's rule that the base's values judge the derivative, the capacitance limit is not met on the
derivative's present placement, and the miss stays open with this reason.

Not checked
-----------

- ``scripts/rc_trace.tcl`` stops at an endpoint with more than one path end, so ``u_commit_core.state[1]`` was not
  traced. Of the other 14, three take different worst paths in the two views. Their extracted paths were read net
  by net, and only ``result[12]`` of lane 0 was compared by hand on its last stages.
- The density is a proxy from 2 um tiles. The extraction's own split by layer or neighbour was not read.
- The scratch layouts ran at 4 threads where the flow pins 8, so seg16-t1 is not seg16-2 rebuilt. Each setting was
  drawn once, and only the check's two slack views ran on them, no sign-off, no DRC and no other own check.
- The two endpoints of seg16-t3 beyond 20 ps were not traced.
