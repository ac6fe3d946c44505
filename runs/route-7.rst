Layout with the measured layer capacitance
==========================================

Runs route-7 (commit 250101b) and route-8 (commit 0113a2e) rebuilt the block from an empty build folder after the
routing layers' capacitance was taken from route-6's extraction (runs/correlation-3.rst). Route-8 also has the new
setup margins of the placement and clock tree stages, and is the layout of sign-off run signoff-5.

The layer values reach every stage that estimates wires, synthesis included, which now reports 107,217 cells and
19,262 registers (104,968 on route-6). The placement estimate reads lighter than before, the global-route estimate
closer to extraction, and the flow's repairs change with them.

============ ===================== ===================== ============ ============
Stage        route-7 WNS / hold FF route-8 WNS / hold FF SLVT (r-8)   Instances
                                                                      (route-8)
============ ===================== ===================== ============ ============
place        +96.2 / n/a           +115.6 / n/a          21.3%        123,163
cts          +11.3 / +9.6          +45.5 / +5.7          21.1%        129,793
grt          +23.2 / +8.2          +35.8 / +8.9          19.5%        132,333
route        +23.1 / +7.0          +30.0 / +8.0          19.5%        132,333
eco          +23.1 / +7.0          +30.0 / +8.0          19.5%        132,333
============ ===================== ===================== ============ ============

Slack is setup at SS and hold at FF in ps, SLVT is counted without taps, and instances leave out fill and decap. Both
runs ended with 0 router and 0 antenna violations and no edge over real capacity in global routing (220 edges over
the router's reserve on route-8). Hold at FF met the 5 ps route margin after detailed routing, so the hold ECO stage
changed nothing in either run.

Route-7
-------

On route-7 the RC correlation passed, and the stage margins failed::

    rc_correlation: PASS wire capacitance -3.9% (estimate 157.7 pF, extracted 164.1 pF, limit 5%), slack -9.2 ps at
                    worst over 200 endpoints, 0 beyond 20 ps
    stage_margins: FAIL most optimistic +29.2 ps at cts (u_lane0.u_gamma.u_eval_b.rate_high_5[20]), limit 20 ps;
                   synth -8.9, floorplan -8.9, place +28.5 (3 over), cts +29.2 (4 over), grt -6.5, route -3.8

Seven endpoints were too optimistic, all ``rate_high_5`` registers of the linearizer and gamma evaluators. The first
had 126.2 ps of slack after the clock tree and 29.2 ps after global routing, both on the same placement estimate, so
the loss was no estimate error. The global-route stage sizes every cell for slack and for area on paths that met,
and on route-7 it made 4,287 threshold swaps and 1,813 down-sizings; of the 22 cells that this path shared with its
clock tree stage form, 11 went from SLVT to LVT and one to a smaller size. The placement and clock tree stages' margins must therefore cover what that stage gives back on paths
with slack, in addition to the estimate's own error. On average both stages were still pessimistic (-9.9 and -12.6 ps
net of margin), so the optimism lay in those few endpoints.

The margins rose by the worst excess over the 20 ps allowed, with about 10 ps in hand: placement from 80 to 100 ps
and the clock tree stage from 65 to 85 ps (tech/stage_margins.tsv).

Route-8
-------

With the new margins the placement and clock tree stages repaired further (SLVT after the tree 21.1% against 20.1%),
and both flow results pass::

    rc_correlation: PASS wire capacitance -4.4% (estimate 155.3 pF, extracted 162.5 pF, limit 5%), slack -10.5 ps at
                    worst over 200 endpoints, 0 beyond 20 ps (worst at u_lane1.u_key.hue_weight[10])
    stage_margins: PASS most optimistic +2.3 ps at place (u_lane0.u_key.luma_excess[7]), limit 20 ps over 200
                   endpoints; synth -40.0, floorplan -40.0, place +2.3, cts -12.2, grt -5.7, route -3.7

The wire capacitance is within the 5% limit with 0.6% to spare, read from the routed design's own global route. The
estimate carries no vias and is light by 4 to 5% on both layouts, which we leave as it is, since the values were
measured once on route-6 and are not to be fitted to each layout they are judged on.
