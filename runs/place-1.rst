Placement with repair, first run at 8 segments
==============================================

Run place-1 took the 8-segment netlist of synth-2 through floorplan, power grid, scan swap, global placement, scan
stitching and detailed placement with design and setup repair, all at SS with 5% OCV, 30 ps setup uncertainty and ideal
clocks.

The first attempt stopped at scan stitching::

    Error: scan_stitch.tcl, 92 core_scan_chains = 11 gives chains of 1532 flops; set it to 13 in the constraints for 1400

With 8 segments the ring domain lost more flops than the core domain, so the split between the domains moved. The
constraints now name 13 ``clk`` chains and 3 ``ring_clk`` chains (16,844 and 4,200 flops, 1,400 at most a chain).

The second attempt stopped after legalization, because the stage report asked for a margin under a name that the
margin table lacks (``place_legal``). The report now takes the stage's margin and a separate label.

================== ========== ========== ==========================
Step               WNS (ps)   TNS (ps)   Note
================== ========== ========== ==========================
global placement   -3.6       -3.6       timing-driven placement
legalized          -17.0      -37.4      after design repair
detailed placement +59.3      0          after setup repair
================== ========== ========== ==========================

The placed design has 126,668 instances (10,047 taps), of which 20,684 (16.3%) are SLVT. Design area is 39,514 um2 at
51% utilization of a 341.0 x 227.3 um core. The worst ``clk`` path runs from the vertex register of lane 1's
interpolator through a carry-save adder chain to the weighted sum (``u_lane1.u_lut.g_component[2].low[17]``), with
59 ps to spare. The flow check and the equivalence proof of the stitched netlist passed.

The floorplan check failed on this placement::

    FAIL: 14581 scan flops on no chain
    FAIL: chain structure: 27 faults {chain 0 stops at net _013413_} ...

Repair had buffered the chain nets, and the check stopped tracing at the first buffer. The check, not the chains, was
at fault.
