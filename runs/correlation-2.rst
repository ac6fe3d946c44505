RC correlation on the frozen outline
====================================

The ``rc_correlation`` check compares the placement estimate from the layer RC with OpenRCX extraction of the routed
block, over the 200 worst setup endpoints of the routed view. On the frozen outline it still fails on slack while the
total wire capacitance agrees:

::

    route-5  rc_correlation: FAIL wire capacitance +0.1% (estimate 162.7 pF, extracted 162.5 pF, limit 5%), slack -22.9 ps
             at worst over 200 endpoints, 8 beyond 20 ps
    route-6  rc_correlation: FAIL wire capacitance -0.8% (estimate 161.9 pF, extracted 163.3 pF, limit 5%), slack -24.2 ps
             at worst over 200 endpoints, 12 beyond 20 ps

The estimate is pessimistic at every endpoint beyond 20 ps. On route-4's worst endpoint (``u_lane0.u_linearizer.
u_eval_r.rate_4[16]``) the launch and capture clock paths were 28 and 26 ps slower in the estimate, so that after
reconvergence the clock accounts for under 1 ps of the 28 ps. The rest lies in the data path (853 against 825 ps from
clock to D): a chain of 18 full adders on nets of about 2 fF, each about 0.1 fF heavier in the estimate, with slews 3 to
10 ps higher, so each stage comes out 1 to 3 ps slower.

``make rc-trials`` (scripts/wire_rc_trials.tcl) times the same routed database under other wire settings, compares each
with the same extracted slacks, and compares the flow's estimate of every signal net with its extraction. On route-6:

============================ ============== ================= ============= =====================
Estimate                     Wire (pF)      Slack, worst (ps) Mean (ps)     Beyond 20 ps
============================ ============== ================= ============= =====================
signal M2-M6 (the flow's)    161.9 (-0.8%)  -24.2             -12.2         12
signal M2-M6, clock M2       161.9 (-0.8%)  -24.2             -12.2         12
signal M2-M5                 157.6 (-3.5%)  -22.4             -10.3         7
signal M2-M4                 153.1 (-6.2%)  -20.6             -8.5          3
signal M2-M3                 147.8 (-9.5%)  -19.1             -6.3          0
mean of M2-M6 as numbers     162.7 (-0.4%)  -24.7             -12.4         17
the same without resistance  162.7 (-0.4%)  -22.6             -10.2         9
the same with 0.9 of the C   146.7 (-10.2%) -17.2             -4.9          0
extracted                    163.3          n/a               n/a           n/a
============================ ============== ================= ============= =====================

============================ ========= ============== =============== ======================
Estimated wire of a net      Nets      Estimate (pF)  Extracted (pF)  Extracted / estimate
============================ ========= ============== =============== ======================
up to 0.5 fF                 91,347    16.8           20.5            1.217
0.5 to 1 fF                  13,952    9.9            9.5             0.958
1 to 2 fF                    12,016    17.1           16.6            0.968
2 to 4 fF                    9,271     25.9           25.3            0.977
4 to 8 fF                    5,621     32.2           31.3            0.971
8 to 16 fF                   3,935     41.7           43.0            1.030
over 16 fF                   599       11.4           11.4            1.001
============================ ========= ============== =============== ======================

Route-5 gave the same picture (M2-M4: -5.3% and 0 endpoints beyond 20 ps; M2-M5: -2.5% and 3). What follows:

- The clock wire setting has no effect. The router prices clock nets by the layers it will route them on, so
  ``set_wire_rc -clock`` changes no clock net's estimate. Its clock wire reads 6.9 pF against 5.8 pF extracted.
- The slack error follows the signal wire capacitance, and the resistance accounts for about 2 ps. With 10% less
  capacitance on every net all 200 endpoints come within 20 ps, but the total then reads 10% low.
- Per net, the estimate is 2 to 4% heavy from 0.5 to 8 fF, where the nets of the critical adder chains lie, and the
  91,347 nets under 0.5 fF extract 22% heavier than estimated, which makes up the total. The 3% explains part of the
  slack error, not all of it, and the rest was not traced.
- None of the settings tried meets both limits, and a single value per micron serves the two kinds of net unequally.

The check stays open in signoff/pending. The flow keeps the mean of M2 to M6, whose capacitance agrees, and its margins
cover the pessimism (the ``stage_margins`` check passes on route-5 and route-6).
