Derivative: the global-route repair held to failing paths
=========================================================

The global-route stage's setup repair sizes every cell for slack and for area, and on the base it gave back up to 95
ps on single endpoints that had met (runs/route-7.rst); the placement and clock tree margins were raised to 100 and
85 ps to cover it. On the derivative the repair was first bounded at its cause, and the margins set after.

Global route alone
------------------

From seg16-1's clock tree, the global-route stage with ``repair_timing -setup -few_cells`` (only the cells of failing
paths change) in place of the full repair:

============================== ============ ============
Global-route stage             Full repair  Failing only
============================== ============ ============
WNS before repair (ps)         +6.5         +6.5
WNS after repair (ps)          +26.0        +44.8
hold at FF (ps)                +14.1        +14.1
SLVT without taps              19.2%        21.7%
instances                      168,743      168,621
============================== ============ ============

Held to failing paths, the stage keeps 19 ps more at its worst endpoint and swaps no threshold for area.

Whole layout
------------

Run seg16-2: the outline and pin plan of commit 1d680ea, the repair held to failing paths, and the placement and clock
tree margins lowered by 10 ps to 90 and 75 ps, which the 19 ps would cover. The layout closed with more setup slack
than seg16-1 (+26.2 ps after routing, runs/seg16-1.rst), at 52.5% utilization, but both slack comparisons failed::

    rc_correlation: FAIL wire capacitance -5.2% (estimate 204.8 pF, extracted 216.0 pF, limit 5%), slack +62.9 ps
                    at worst over 200 endpoints, 15 beyond 20 ps (u_core.u_lane0.u_gamma.u_eval_b.curvature_2[5])
    stage_margins: FAIL most optimistic +226.8 ps at synth (u_core.u_loader_core.result_rdata[52]), limit 20 ps over
                   200 endpoints; synth +226.8 (12 over), floorplan +226.8 (12 over), place +72.8 (13 over),
                   cts +28.3 (2 over), grt +47.9 (3 over), route -9.4
    ir: VDD 1.85%, VSS 1.67% (284 mW at the default activity)

With no slack given back, the critical paths end with room, and the 200 worst endpoints after routing reach paths that
met with room early and lost it later, where no repair was asked to keep it. ``result_rdata[52]``, the ring's lattice
read data, reads +466.7 ps at synthesis, +232.7 after placement, +166.0 after the clock tree, +97.2 at global route
and +70.0 routed. The comparison judges the 200 worst endpoints, so it now judges those paths too.

Decision
--------

The derivative keeps the base's full repair at global route and the base's margins (100 and 85 ps), which held the
stage margins on seg16-1 (+18.8 ps at worst, limit 20). Bounding the give-back at its cause raised the slack but not
the stage-margin result, so the smaller margins are not kept.
