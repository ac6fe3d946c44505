Derivative: first synthesis and first layouts
=============================================

Runs seg16-1 and seg16-2 built the 16-segment derivative, ``color_corrector_seg16``, from an empty build folder with
``make LEVEL=color_corrector_seg16`` (THREADS=8). seg16-1 ran on the settings of commit 0dfd8b9 before its
global-route setting was added, so with the base's repair there, on a core sized from synthesis; seg16-2 on the
outline and pin plan of commit 1d680ea with the global-route stage's setup repair held to failing paths and
placement and clock tree margins of 90 and 75 ps (runs/seg16-2.rst).

Synthesis
---------

::

    [FLOW-040] 128590 cells, 25610 of them registers, area 39519.3; the clock of 941 ps is met with 3 ps to
               spare, by an estimate of the layout (wires, clock tree, buffers at the ports)
    [FLOW-046] the latest path runs from u_core.u_lane0.u_key.hue_cos[5]$_DFF_P_/QN to
               u_core.u_lane0.u_key.along[12]$_DFF_P_/D

The base gives 107,217 cells and 19,262 registers; its latest path in the same estimate ran from a segment start to
the evaluator's offset register. At 16 segments that path is not among the ten latest, which all lie in the key. The
base's netlist from the same scripts and RTL is byte-identical to route-8's.

Layout
------

============ ===================== ===================== ============ ============
Stage        seg16-1 WNS / hold FF seg16-2 WNS / hold FF SLVT (s-1)   Instances
                                                                      (seg16-1)
============ ===================== ===================== ============ ============
place        +117.2 / n/a          +107.5 / n/a          23.9%        147,318
cts          +9.2 / +15.0          +3.0 / +15.0          22.0%        166,758
grt          +26.0 / +14.1         +25.3 / +14.0         19.2%        168,743
route        +15.4 / +12.0         +26.2 / +12.4         19.2%        168,743
eco          +15.5 / +15.1         +26.2 / +12.4         18.8%        172,011
============ ===================== ===================== ============ ============

Slack in ps, setup at SS and hold at FF from the flow's reports; SLVT without taps. Both runs ended with 0 router and
0 antenna violations and no global-route edge over its real capacity (220 and 293 edges over the router's reserve,
all at the mouths of the macro channels on the core's north and south edges). Hold repair after the clock tree, at
16 ps, added about 19,400 buffers on seg16-1 (the base's 10 ps added 6,600). On seg16-1 the hold ECO added 4,229
cells for endpoints a fraction of a ps under the 12 ps margin.

Own checks on seg16-1 (``make LEVEL=color_corrector_seg16 -o final check-utilization check-rc_correlation`` and
``scripts/compare_slacks.py margins``)::

    utilization: PASS 54.5% (cells 22321, taps 303, macros 22472 um2 over a core of 352.404 x 234.900 um)
    rc_correlation: FAIL wire capacitance -5.1% (estimate 207.2 pF, extracted 218.3 pF, limit 5%), slack -13.1 ps
                    at worst over 200 endpoints, 0 beyond 20 ps
    stage_margins: PASS most optimistic +18.8 ps at route, limit 20 ps over 200 endpoints; synth -27.5,
                   floorplan -27.5, place +16.0, cts +6.0, grt +17.1, route +18.8
    ir: VDD worst drop 12.0 mV, 1.71% against 2.0%; VSS 11.1 mV, 1.58% (262 mW at the default activity)

Decisions
---------

- The outline is fixed from seg16-1's measured area (doc/plan.rst, section Derivative: 16 segments): 6,616 sites by
  882 rows, 357.264 x 238.140 um, die 86,370 um2.
- The derivative's pin plan is written from seg16-1's pins (flow/pins_color_corrector_seg16.tsv).
- The doubled M9 mesh holds the flow's own drop within 2% at the default activity, and stays.
- The capacitance correlation misses its 5% by 0.1 point with the base's layer values, which are not fitted again to
  the derivative (runs/correlation-4.rst traces it).
