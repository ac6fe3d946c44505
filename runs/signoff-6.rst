Sign-off of the base, rebuilt from an empty build folder
========================================================

Run signoff-6 is ``make signoff THREADS=8 SIGNOFF_JOBS=4`` for the base, ``color_corrector``, in a checkout of commit
66721d2 whose build folder started empty: ``make final THREADS=8`` built the layout from synthesis to the GDS, and
``make signoff`` then wrote the views, ran the whole ``signoff run`` (4 jobs, both modes, ``--record``) and the
project's own checks. The commit takes the base's pins from its plan (runs/pin-plan.rst) and carries the derivative's
level, and nothing in the checkout changed while it ran. The sign-off took 72 minutes.

The layout is route-8's. Every stage printed route-8's figures (setup +30.0 ps at SS and hold +8.0 ps at FF after
the ECO, which changed nothing, 132,333 instances, 0 router and 0 antenna violations), and the command's figures,
written again with ``--record``, left runs/signoff.csv unchanged. The DEFs were not compared with route-8's, whose
build is not kept; runs/pin-plan.rst compared every stage's DEF of a build from the same inputs with route-8's and
found them byte-identical.

The command's verdict::

    PASS  lock, size, design, placement, structure, grid, coverage, macros, crossings, lvs, equiv, parasitics
    PASS  electrical, slack (36 of 36), corners, bench (14 of 14), power, ir, exceptions, clocks, sdc, constrained
    PASS  routing, rtl
          note: not a full proof: 2669 of 60188 compare points rest on 20000 random cycles
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 157 of the die's 782 windows; --seed draws others
          note: 119096 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS color_corrector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack: setup +43.6 ps (func, SS), hold +7.8 ps (func and shift, FF), TNS 0 everywhere; static drop 0.44% over
the workload at 100.8 mW; mutants 30 of 30 and 20 of 20; coverage 99.6% of lines and 99.7% of branches, all as in
signoff-5. The bench now has ten runs (startmove added, tb/README.rst), so bench and gatesim count one more run's
items than in signoff-5.

The project's own checks after it::

    scan_flush: PASS 16 of 16 chains flushed with 256 bits, 1050 to 1255 flops, 16 macros held off
    reset_x: PASS 6 of 6 runs with every control output known after each reset (RTL and build/flow/final.v)
    clock_insertion: PASS latest clk arrival 272.4 ps, limit 350 ps, mean 251.1 ps over 15060 flops and 16 macros
    utilization: PASS 53.1% (cells 17166, taps 290, macros 22472 um2 over a core of 335.718 x 223.830 um)
    vt_mix: PASS SLVT 19.5% of instances (23924 of 122396), limit 28%
    rc_correlation: PASS wire capacitance -4.4% (estimate 155.3 pF, extracted 162.5 pF, limit 5%), slack -10.5 ps
                    at worst over 200 endpoints, 0 beyond 20 ps
    stage_margins: PASS most optimistic +2.3 ps at place, limit 20 ps over 200 endpoints
    route_equivalence: PASS build/flow/final.v proved equal to the RTL with scan_en at 0
    own checks: all 8 passed
    signoff: SIGNOFF PASS color_corrector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
             record, own checks: all 8 passed

``make signoff`` exited with status 0.
