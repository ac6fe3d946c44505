Sign-off of the frozen RTL on the frozen outline
================================================

Run signoff-4 is ``make signoff`` on commit c5e7100: the whole ``signoff run`` (6 cores, both modes, ``--record``) on the
layout of run route-6, then the project's own checks. Nothing in the checkout changed while it ran. The command's
verdict::

    PASS  lock, size, design, structure, bench (13 of 13), placement, grid, crossings, equiv, coverage, macros, lvs
    PASS  electrical, parasitics, slack (36 of 36), corners, exceptions, clocks, constrained, sdc, power
    PASS  rtl          7 of 7 items passed
          note: not a full proof: 2692 of 60188 compare points rest on 20000 random cycles
    PASS  gatesim (18 of 18), ir, routing
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 157 of the die's 782 windows; --seed draws others
          note: 121662 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS color_corrector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack in sign-off, with extracted parasitics, 5% OCV and 30 ps of setup uncertainty:

====== ======= ============== ============
Mode   Corner  Setup (ps)     Hold (ps)
====== ======= ============== ============
func   SS      +42.9          +21.5
func   TT      +214.2         +14.0
func   FF      +264.2         +8.9
shift  SS      +497.0         +21.5
shift  TT      +626.3         +14.0
shift  FF      +699.0         +8.9
====== ======= ============== ============

TNS is 0 in every mode and corner. The mean ``clk`` arrival is 230 ps at SS, with 31 ps of skew and 28 ps of clock slew.
Against signoff-2 on route-4, setup at SS rose from +36.2 to +42.9 ps and hold at FF from +3.5 to +8.9 ps, the second
from the hold ECO. The static IR drop, with the grid fed over all its M9 straps and each macro at 2.0 mW, is 0.44% on
VDD and 0.43% on VSS, unchanged by the smaller via arrays between M5 and M8. Power over the workload run, at the
command's default corner, is 100.6 mW. Of that, 79.8 mW is booked to the macros, an estimate that rests on their
typical Liberty and the 2.0 mW a macro of the limits. Mutants scored 30 of 30 and 20
of 20, coverage 99.6% of lines and 99.7% of branches. The run wrote its 17 figures to runs/signoff.csv (setup slack
0.0429 ns, hold slack 0.0089 ns, 104,952 synthesized cells, core 75,144 um2, utilization 53.0%).

The project's own checks after it::

    scan_flush: PASS, reset_x: PASS, clock_insertion: PASS (265.7 ps latest, 246.7 ps mean), utilization: PASS (53.0%)
    vt_mix: PASS (19.6%), stage_margins: PASS (-2.4 ps at worst), route_equivalence: PASS
    rc_correlation: FAIL wire capacitance -0.8% (estimate 161.9 pF, extracted 163.3 pF, limit 5%), slack -24.2 ps at
                    worst over 200 endpoints, 12 beyond 20 ps
    signoff: SIGNOFF PASS color_corrector: 28 passed; ..., own checks: 7 of 8 passed, failed: rc_correlation

``make signoff`` therefore exits with an error, as it must while an own check fails. The RC correlation stays open in
signoff/pending (runs/correlation-2.rst).

The DRC deck ran on a seeded sample of 157 of the die's 782 windows, as the command does for a die of this size. Three
more draws on the same GDS, ``signoff run --only drc --seed N`` with N = 2, 3 and 4, each on 157 windows, passed too,
with no judged marker. The draws may overlap, so at least 154 windows, a fifth of the die or more, were not checked
by any of them.
