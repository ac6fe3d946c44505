Layout on the frozen outline
============================

Run route-5 (flow of commit f2d9c85, RTL of 63a2029) is the first layout on the frozen outline of 335.718 x 223.830 um.
Three changes went into it together:

- the lattice macros' chip and write enables are gated by ``scan_en``, so that a scan shift neither reads nor writes
  the lattice (the scan flush now checks all 16 macros' enables on every edge of the shift);
- the power grid's stacks from the M5 straps to the 1.6 um M8 straps keep five rows of cuts, leaving M6 pads 0.51 um
  tall, because signoff-2 found 2,423 pads of 1.54 um against the 0.64 um maximum of rule M6.W.2;
- the stage margins of synthesis and the floorplan rose from 120 to 170 ps and that of the clock tree stage from 55 to
  65 ps, to cover the errors of route-4.

The route stage left one hold miss on the extracted wires, a scan input 0.9 ps short at SS, so a hold ECO stage
(flow/eco.tcl) now follows routing: it repairs hold at SS and FF to the route margin of 5 ps with the other cells locked,
and routes only the nets of new and changed cells again.

Run route-6 (commit 5dd942d) rebuilt everything after the ring side of the commit handshake learned to request an
at-once commit again when a core reset aborts the commit at frame that it was accepted onto (the bench's aborts run).

============ ===================== ===================== ============ ============
Stage        route-5 WNS / hold FF route-6 WNS / hold FF SLVT (r-6)   Instances
                                                                      (route-6)
============ ===================== ===================== ============ ============
place        +98.1 / n/a           +98.0 / n/a           21.0%        122,078
cts          +6.3 / +8.8           +13.1 / +9.0          21.0%        128,087
grt          +26.3 / +8.7          +18.6 / +8.8          19.8%        130,399
route        +30.4 / +1.3          +32.3 / -1.0          19.8%        130,399
eco          +30.4 / +9.7          +32.4 / +9.3          19.6%        131,330
============ ===================== ===================== ============ ============

Slack is setup at SS and hold at FF in ps, SLVT is counted without taps, and instances leave out fill and decap. At
the route stage the worst hold at SS was -0.9 ps on route-5 and +0.7 ps on route-6. The ECO added 1,332 and 931 hold
buffers, and left hold at SS at +22.6 and +22.0 ps. Both runs ended with 0 router and 0 antenna violations, and
global routing with 309 edges over the router's reserve and none over real capacity. Synthesis gave 104,712 cells
(route-5) and 104,968 (route-6), with 19,260 and 19,262 registers.

The project's checks on route-6's final database::

    scan_flush: PASS 16 of 16 chains flushed with 256 bits, 1050 to 1255 flops, 16 macros held off
    reset_x: PASS 6 of 6 runs with every control output known after each reset (RTL and final netlist)
    clock_insertion: PASS latest clk arrival 265.7 ps, limit 350 ps, mean 246.7 ps over 15060 flops and 16 macros
    utilization: PASS 53.0% (cells 17093, taps 290, macros 22472 um2 over a core of 335.718 x 223.830 um)
    vt_mix: PASS SLVT 19.6% of instances (23807 of 121393), limit 28%
    rc_correlation: FAIL wire capacitance -0.8% (161.9 against 163.3 pF), slack -24.2 ps at worst, 12 beyond 20 ps
    stage_margins: PASS most optimistic -2.4 ps at route; synth -18.8, floorplan -18.8, place -8.8, cts -8.1,
                   grt -13.8, route -2.4
    route_equivalence: PASS final netlist proved equal to the RTL with scan_en at 0

On route-5 the same checks gave the same verdicts (stage margins +18.0 ps at worst, at route). The scan flush failed
on route-4's netlist, which lacks the enable gating, on all 1,511 edges of the shift; own-check-faults now ties one
macro's chip enable high as its bad input. The static drop that the flow computes rose from 1.25% (route-2) to 1.56% on
VDD and 1.65% on VSS, because each stack from M5 to M8 now has five cuts instead of fourteen. runs/correlation-2.rst
covers the RC correlation.
