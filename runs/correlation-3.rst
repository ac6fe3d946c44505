RC correlation traced, and the layer capacitance measured
=========================================================

On route-6 the ``rc_correlation`` check failed on slack (-24.2 ps at worst, 12 of the 200 endpoints beyond 20 ps)
while the total wire capacitance agreed (-0.8%). Changing one value per micron did not mend both (correlation-2.rst),
so we traced the three endpoints with the largest errors point by point before trying anything else.

Trace
-----

``scripts/rc_trace.tcl`` times the routed route-6 database under one parasitic view and prints, for each endpoint, its
worst path with slew, load and delay at every pin, the wire and pin capacitance of each net and the driver's delay
calculation (pi model and effective capacitance). ``scripts/rc_trace.py`` sets two such logs side by side. The
placement estimate against the sign-off extraction:

======================================================= ============ ============== ============ ============
Endpoint                                                Slack, est.  Slack, extr.   Cell delay   Wire delay
======================================================= ============ ============== ============ ============
``u_lane1.u_linearizer.u_eval_g.rate_low_5[15]``        32.22        56.40          +22.23       -0.98
``u_lane0.u_matrix.g_output[2].value[17]``              40.44        64.51          +25.63       -0.93
``u_lane0.u_linearizer.u_eval_r.rate_4[16]``            36.91        59.55          +22.00       -0.26
======================================================= ============ ============== ============ ============

Slacks are in ps. The last two columns are the estimate's data path minus the extraction's, summed over the cells and
over the wires from the clock pin of the launching flop to D. The clock paths differ by under 3 ps after
reconvergence. Every ps of the error is cell delay, and the wire delays themselves are slightly shorter in the
estimate. Along the first path, stage by stage:

::

    point                 slew est/extr (ps)   delay est/extr (ps)   wire est/extr (fF)   Ceff est/extr (fF)
    rate_4[9]/QN          60.49  56.20         95.54  92.26          3.591  2.621          7.285  6.280
    _121605_/Y (INVx1)    83.08  77.11         50.23  46.71          2.515  1.994          6.870  6.328
    _121869_/Y (AND2x2)   20.57  19.87         38.06  37.06          0.204  0.104          1.968  1.862
    _121877_/CON (FAx1)   86.97  83.98         60.94  58.82          0.247  0.116          2.162  2.030
    _121881_/CON (FAx1)   108.98 104.87        65.54  63.13          0.465  0.296          3.225  3.050
    _121901_/Y (AOI21)    63.44  60.03         35.10  33.21          0.976  0.680          3.367  3.065

The pin loads are equal in both views, and the resistance of the load's pi model is lower in the estimate (0.35
against 0.43 kOhm on the first net), which only raises the driver's effective load further. The wire capacitance is the
difference: 20 to 110% more in the estimate on these nets. Over the 2,298 signal nets of the 200 worst paths the
estimate reads 1,188 fF against 985 fF extracted (+21%), and 1,928 of them are under 0.5 fF in the estimate, where it reads 31% heavy.
Across the whole design the same class extracts 22% heavier than estimated (correlation-2.rst), so these nets are not
typical of their size:

- They run 78% on M2 and M3 (all signal nets: 40%), on short hops between adjacent adders, and the placement estimate
  prices every net at the mean of M2 to M6 (0.179 fF/um), which is 10% over the rules' M2 and M3 values.
- Their routed wire is 5% shorter than the estimate's tree between pin centres (4,714 against 4,954 um), because the
  router reaches the nearest point of each pin.
- Extracted, they carry 0.162 fF per routed um.

Two other causes were ruled out on the same endpoints. With every coupling capacitance grounded in extraction the
slacks are the same to 0.01 ps, and with the wire derate set to 1.0 in both views the difference is the same to 0.2 ps.
The resistance accounts for about 2 ps (correlation-2.rst).

The design-wide figures (``make layer-rc-fit``, scripts/layer_rc_fit.tcl and .py) show where the layer values are off.
Over all signal nets the routed wire is 917 mm, and the nets that run at least 90% of their wire on one layer (and at
least 5 um) extract at:

===== ================== =============================== ========
Layer Rules (fF/um)      Measured on route-6 (fF/um)     Nets
===== ================== =============================== ========
M2    0.163              0.153                           386
M3    0.162              0.154                           994
M4    0.186              0.163                           706
M5    0.183              0.168                           345
M6    0.202              0.142                           457
M7    0.207              0.171                           83
===== ================== =============================== ========

The rules' values take a wire between full planes with a neighbour on each side at twice the smallest spacing. The
routed block uses 7 to 14% of the die's tracks on M2 to M6, so neighbours are mostly far and the planes above and below are
sparse, and the upper layers, which the rules make the heaviest, are among the lightest. A value that holds for every
layer cannot be right for the short nets on M2 and M3 and the long ones above them at once.

Attempts
--------

Each attempt was judged on the routed route-6 database against the same 200 endpoints and the same extraction
(signoff.tsv of the check):

================================================ ============== =============== ========== ==============
Estimate and layer capacitance                   Wire (pF)      Worst (ps)      Mean (ps)  Beyond 20 ps
================================================ ============== =============== ========== ==============
placement, rules' layers (the check on route-6)  161.9 (-0.8%)  -24.2           -12.2      12
1. global route, rules' layers                   183.0 (+12.1%) -13.5           -6.1       0
placement, measured layers                       141.8 (-13.2%) -15.1           -2.5       0
2. global route, measured layers                 157.4 (-3.6%)  -8.3            0.0        0
extracted                                        163.3          n/a             n/a        n/a
================================================ ============== =============== ========== ==============

1. The flow's last repair before detailed routing (flow/global_route.tcl) reads the global-route estimate, which takes
   each net's own layers from the global route. We made that the pre-route estimate of the check: a global route of
   the routed design's cells with the flow's layers and adjustment, priced by the same layer RC
   (scripts/endpoint_slacks.tcl, view ``estimate``). Slack came within 20 ps everywhere, and the wire read 12.1% heavy,
   because the rules' values overstate M4 to M7, where the long nets run. This attempt fails the capacitance limit.
2. The routing layers' capacitance is now taken from the table above (tech/layer_capacitance.tsv, generated by
   ``make layer-rc-fit`` and read by tech/setup.tcl), and the resistance still from the rules. Under the global-route
   estimate the wire reads -3.6% and the worst endpoint -8.3 ps, with the errors centred on zero. Along the first
   traced path the error falls from -24.2 to -5.8 ps. The placement estimate with the same values is within 20 ps
   everywhere too, but 13.2% light, since the estimate's trees between pin centres are shorter than routed nets.

Because the values come from route-6 itself, attempt 2 is judged on the layouts that the flow then built with them
(runs/route-7.rst):

========== ============== =============== ============== ===============================
Layout     Wire (pF)      Worst (ps)      Beyond 20 ps   rc_correlation
========== ============== =============== ============== ===============================
route-7    157.7 (-3.9%)  -9.2            0              PASS
route-8    155.3 (-4.4%)  -10.5           0              PASS (signoff-5)
========== ============== =============== ============== ===============================

On route-6's stage databases, timed with the measured values, the most optimistic stage had been the clock tree at
+1.8 ps net of its margin. On route-7 the placement and clock tree stages were up to 29.2 ps optimistic, from the
global-route stage's sizing for area rather than from the estimate, and their margins rose (runs/route-7.rst). Two
attempts were made, and the second holds. The wire reads 4 to 5% light on both new layouts, so the capacitance limit
has little to spare: the estimate carries no vias, and the values are not fitted again to the layout they are judged
on.
