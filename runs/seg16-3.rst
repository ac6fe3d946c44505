Derivative: layout on the fixed outline, and the drop in the lower grid
=====================================================================

Run seg16-3 built the derivative from an empty build folder on commit 911f5cb: the fixed outline (357.264 x 238.140
um), pins from its plan, the base's global-route repair and margins, the M9 mesh at 8 sets a pair period
(``make LEVEL=color_corrector_seg16 views``, THREADS=8, in a checkout of its own).

============ =========== =========== ============ ============
Stage        WNS (ps)    Hold FF     SLVT         Instances
============ =========== =========== ============ ============
place        +115.5      n/a         20.6%        148,499
cts          +9.1        +15.1       17.9%        166,828
grt          +26.8       +14.0       16.8%        168,187
route        +26.2       +12.9       16.8%        168,187
eco          +26.2       +12.9       16.8%        168,187
============ =========== =========== ============ ============

0 router and 0 antenna violations; the hold ECO changed nothing (+12.9 ps against its 12 ps margin).

Own checks (``make LEVEL=color_corrector_seg16 -o final -k own-checks``)::

    clock_insertion: PASS latest clk arrival 265.6 ps, limit 350 ps, mean 247.5 ps over 18240 flops and 16 macros
    utilization: PASS 52.6% (cells 21935, taps 316, macros 22472 um2 over a core of 357.264 x 238.140 um)
    vt_mix: PASS SLVT 16.8% of instances (26421 of 157357), limit 28%
    rc_correlation: FAIL wire capacitance -5.2% (estimate 204.7 pF, extracted 215.9 pF, limit 5%), slack -12.1 ps
                    at worst over 200 endpoints, 0 beyond 20 ps
    stage_margins: PASS most optimistic +11.0 ps at cts, limit 20 ps; synth -43.2, floorplan -43.2, place +10.6,
                   cts +11.0, grt -3.2, route -10.0
    route_equivalence: PASS build/seg16/flow/final.v proved equal to the RTL with scan_en at 0
    scan_flush, reset_x: FAIL, the own checks' benches named the base's module; after the fix in 71c71be both
    pass on this layout (16 chains of 1,474 to 1,659 flops flushed; 6 of 6 reset runs)

The flow's own drop stage failed on VSS::

    ir: VDD worst drop 11.5 mV, 1.64% against 2.0%
    ir: VSS worst drop 15.2 mV, 2.17% against 2.0%

Where the drop lies
-------------------

The worst VSS nodes (15.2 mV, against a mean of 0.95 mV over all cells) lie in a cluster of full adders at x = 188 to
190 um, y = 151 um, just west of the lattice and under the north row's first macro; on seg16-1 and seg16-2 the worst
nodes also lay within 12 um of the lattice's west edge. The same analysis with its sources on every M9 strap
(``-source_type STRAPS`` and ``FULL``) in place of the default bumps reads the same 15.2 mV, so the drop is below the
mesh. The grid was then rebuilt in place on seg16-3's final database (``pdngen -ripup`` and the flow's grid commands
with other settings, routed wires left as they were, the same extraction and activity) and analyzed again:

============ ========= ============= ============ ============
M9 sets      M5 sets   M5 to M8 cuts VSS (mV)     VDD (mV)
============ ========= ============= ============ ============
4 (base)     20 (base) 5 rows        15.6         11.9
8            20        5 rows        15.2         11.5
8            30        5 rows        11.5         9.3
4            40        5 rows        9.3          7.6
8            40        5 rows        9.0          7.1
8            20        14 rows       12.1         8.8
8            40        8 rows        8.1          6.3
============ ========= ============= ============ ============

Sets are VDD and VSS pairs over each macro pair period (45.1 um). Doubling M9 moves the drop by 0.4 mV, doubling the M5
straps by 6.2 mV. More rows of cuts from M5 to M8 also help, but an M6 pad of more than five rows breaks the deck's
maximum width (rule M6.W.2). The derivative takes 40 M5 sets (pitch 1.128 um) and keeps 8 M9 sets; the M5 straps then
cover 28% of M5, whose routed wire used about 11% of its tracks on seg16-3.
