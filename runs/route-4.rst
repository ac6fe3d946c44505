Layout with registered acknowledges
===================================

Run route-4 (commit 25f7cd7) rebuilt everything after the acknowledges of the commit and the lattice loader became
registers (signoff-1.rst) and the clock tree stage's margin rose to 55 ps. Synthesis gave 104,139 cells with 19,260
registers.

============ ========== ========== ============ ============ ===========
Stage        WNS (ps)   TNS (ps)   Hold FF (ps) SLVT         Instances
============ ========== ========== ============ ============ ===========
place        +96.6      0          n/a          21.7%        121,046
cts          +1.6       0          +9.6         21.4%        127,391
grt          +25.9      0          +8.6         19.2%        130,355
route        +26.9      0          +4.3         19.2%        130,355
============ ========== ========== ============ ============ ===========

Global routing left no edge over its real capacity (300 edges over the reserve that the router keeps), and detailed
routing ended with no violations and no antenna faults. Design area is 39,781 um2, 52% of a 337.8 x 225.2 um core.

The project's checks on the final database::

    scan_flush: PASS 16 of 16 chains flushed with 256 bits, 1050 to 1255 flops
    reset_x: PASS 6 of 6 runs with every control output known after each reset (RTL and final netlist)
    clock_insertion: PASS latest clk arrival 267.9 ps, limit 350 ps, mean 248.7 ps over 15060 flops and 16 macros
    utilization: PASS 52.3% (cells 17018, taps 291, macros 22472 um2), target 53% +- 2, aspect 1.500
    vt_mix: PASS SLVT 20.8% of instances (25042 of 120376), limit 28%
    rc_correlation: FAIL wire capacitance -0.5% (161.5 against 162.4 pF), slack -28.9 ps at worst over 200
                    endpoints, 12 beyond 20 ps
    stage_margins: FAIL most optimistic +51.3 ps at synth; synth +51.3 (3 over), floorplan +51.3 (3 over),
                   place +17.0, cts +22.5 (2 over), grt -12.5, route -10.0
    route_equivalence: PASS final netlist proved equal to the RTL with scan_en at 0

The clock tree stage's error fell from +30.0 to +22.5 ps with the larger margin, still 2.5 ps over. The synthesis row,
timed without wires, moved from +19.3 to +51.3 ps on a netlist that differs in two registers, so a margin fitted to one
run does not hold on the next: this stand-in for synthesis's own report is too coarse to settle the margin. The slack
correlation fails for the clock wire estimate described in route-3.rst. These three attempts (the layer choice, the
margins of correlation-1 and the clock tree margin here) leave both checks open in signoff/pending.
