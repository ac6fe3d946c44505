RC correlation and stage margins on the first routed block
==========================================================

The project's checks ``rc_correlation`` and ``stage_margins`` (make signoff) ran on the final database of run route-1.
The first compares the placement estimate from the layer RC in tech/ with OpenRCX extraction on the routed block. The
second reloads each stage's saved database, times it as that stage does, and compares its slack net of the stage's margin
with routed sign-off timing on the 200 worst setup endpoints.

::

    rc_correlation: FAIL  wire capacitance -5.9% (153.6 against 163.2 pF); 5 endpoints beyond 20 ps, worst -23.5 ps
    stage_margins:  FAIL  synth/floorplan +77.5 ps, place +59.2 (9 endpoints over), cts +34.9 (4 over), grt -8.7,
                          route -0.8

The estimate averaged M2 to M4, but the router spreads signal wire over M2 to M6 in nearly equal shares (15.7, 24.7,
20.3, 16.3 and 15.8%, with 7.2% on M7, in run route-2), and M5 and M6 carry 0.183 and 0.202 fF/um against 0.163 to
0.186 on M2 to M4. The mean of M2 to M6 is 5.2% above that of M2 to M4, which closes most of the gap. The estimate now
takes M2 to M6.

Synthesis and the floorplan are timed without wires, and placement and the clock tree stage on the placement estimate.
Their margins (60, 60, 40 and 25 ps) did not cover the routed result. We raised them to 120, 120, 80 and 40 ps, which
covers each figure above less the 20 ps that the flow results allow. Placement and the clock tree stage repair against
their margin, so the larger margins also leave more slack for routing. The synthesis row stands in for synthesis's own
report, which no other tool reproduces: it times the synthesized netlist without wires.

Both checks are to be run again on the layout built with these settings.
