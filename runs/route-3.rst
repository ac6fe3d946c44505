Routed layout with the corrected wire estimate
==============================================

Run route-3 (commit 2c45c75) rebuilt the layout after the signal wire estimate moved to M2 to M6 and the stage margins
grew to 120, 80 and 40 ps (correlation-1.rst). Placement repairs against its margin, so it now leaves more slack, for
a higher SLVT share at that stage, which repair after the tree and routing then give back:

============ ========== ========== ============ ============ ===========
Stage        WNS (ps)   TNS (ps)   Hold FF (ps) SLVT         Instances
============ ========== ========== ============ ============ ===========
place        +96.5      0          n/a          23.0%        121,351
cts          +7.4       0          +7.5         22.8%        127,641
grt          +19.4      0          +8.7         20.5%        130,292
route        +27.2      0          +6.1         20.5%        130,292
============ ========== ========== ============ ============ ===========

Design area is 39,765 um2, 52% of the core. The project's checks on the final database::

    scan_flush: PASS 16 of 16 chains flushed with 256 bits, 1050 to 1255 flops
    reset_x: PASS 6 of 6 runs with every control output known after each reset (RTL and final netlist)
    clock_insertion: PASS latest clk arrival 262.4 ps, limit 350 ps, mean 248.1 ps over 15058 flops and 16 macros
    utilization: PASS 52.3%, target 53% +- 2, aspect 1.500
    vt_mix: PASS SLVT 22.2% of instances, limit 28%
    rc_correlation: FAIL wire capacitance -0.9%, slack -33.7 ps at worst over 200 endpoints, 16 beyond 20 ps
    stage_margins: FAIL most optimistic +30.0 ps at cts; synth +19.3, floorplan +19.3, place +10.5, cts +30.0,
                   grt -13.9, route -6.6
    route_equivalence: PASS final netlist proved equal to the RTL with scan_en at 0

The wire capacitance now agrees within 1%, but the slack on single endpoints does not. On the worst endpoint of the key
(``u_lane1.u_key.hue_weight[7]``), the estimate puts the launch clock 36 ps and the capture clock 31 ps later than the
extracted wires do. The clock nets are estimated on M5 at the signal spacing, while the router gives the tree's upper
nets double spacing and runs most leaf nets on M2 to M4: the estimate's clock net capacitances were 20 to 45% above the
extracted ones (``clkbuf_0_clk`` 21.6 against 14.8 fF). Launch and capture pass different numbers of gated branches,
so the error reaches the slack. The clock wire estimate is the next thing to correct, and it stays open.

The clock tree stage was still 30.0 ps optimistic net of its margin, so its margin went from 40 to 55 ps for route-4.
