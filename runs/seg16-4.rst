Derivative: the final layout, with the doubled M5 straps
========================================================

Run seg16-4 is the derivative's final layout: the flow of seg16-3 with 40 M5 strap sets a pair period (commit
11bf3dc) and the ECO stage's repair of router violations (commits fa8e12a to f8f2622). It was built from an empty
build folder with ``make LEVEL=color_corrector_seg16 final THREADS=8`` and rebuilt the same way, from an empty folder,
on commit 66721d2 for sign-off run signoff-7. Both builds printed the same figures at every stage; those below are
the rebuild's (logs in ``build/seg16/logs``).

============ =========== =========== ============ ============
Stage        WNS (ps)    Hold FF     SLVT         Instances
============ =========== =========== ============ ============
place        +117.4      n/a         21.3%        148,549
cts          +14.9       +15.2       17.1%        167,688
grt          +23.9       +14.1       16.5%        169,210
route        +28.6       +11.9       16.5%        169,210
eco          +28.7       +15.0       16.1%        172,442
============ =========== =========== ============ ============

Setup at SS and hold at FF from the flow's reports, SLVT without taps, instances with taps and without fill and
decap. The router left 2 violations; the ECO stage's hold repair (4,294 cells added or changed, 1,992 nets routed
again) and its violation repair then ended clean::

    route: 2 router violations
    eco: worst hold 11.9 ps against a margin of 12 ps
    eco: 4294 cells added or changed, 1992 nets routed again
    eco: round 1, 6 nets of router violations routed again, 0 cells moved
    eco: round 2, 8 nets of router violations routed again, 2 cells moved
    eco: 0 router violations
    eco: 0 antenna violations

The flow's own drop stage (``make LEVEL=color_corrector_seg16 ir``) at the timer's default activity, 279 mW::

    ir: VDD worst drop 8.0 mV, 1.14% against 2.0%
    ir: VSS worst drop 8.8 mV, 1.25% against 2.0%

Own checks (``make LEVEL=color_corrector_seg16 own-checks`` on the rebuild)::

    scan_flush: PASS 16 of 16 chains flushed with 256 bits, 1474 to 1659 flops, 16 macros held off
    reset_x: PASS 6 of 6 runs with every control output known after each reset (RTL and final.v)
    clock_insertion: PASS latest clk arrival 290.9 ps, limit 350 ps, mean 274.2 ps over 18240 flops and 16 macros
    utilization: PASS 53.1% (cells 22405, taps 316, macros 22472 um2 over a core of 357.264 x 238.140 um)
    vt_mix: PASS SLVT 16.1% of instances (26090 of 161612), limit 28%
    rc_correlation: FAIL wire capacitance -7.2% (estimate 208.2 pF, extracted 224.3 pF, limit 5%), slack -9.9 ps
                    at worst over 200 endpoints, 0 beyond 20 ps
    stage_margins: PASS most optimistic +19.2 ps at route, limit 20 ps over 200 endpoints; synth -39.8,
                   floorplan -39.8, place +15.3, cts +0.1, grt +17.8, route +19.2
    route_equivalence: PASS build/seg16/flow/final.v proved equal to the RTL with scan_en at 0

The RC correlation reads 2.0 points further from the extraction than on seg16-3 (-5.2%), the cost of the doubled
straps; runs/correlation-5.rst traces it and gives the two layouts built against it. It stays open in
signoff/pending. Sign-off of this layout is run signoff-7 (runs/signoff-7.rst).
