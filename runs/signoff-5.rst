Sign-off with both flow results
===============================

Run signoff-5 is ``make signoff`` in a checkout of commit fc2e630 whose build folder started empty at commit 0113a2e:
the layout stages from synthesis to the GDS ran there (run route-8), and at fc2e630, which changes only the picture
script, the hand-off target and the thread count of the view sessions, every stage reported its inputs unchanged and
only the views were written again. Then came the whole ``signoff run`` (6 cores, both modes, ``--record``) and the
project's own checks. Nothing in the checkout changed while it ran. The command's verdict::

    PASS  lock, size, design, structure, placement, coverage, grid, crossings, macros, equiv, bench (13 of 13), lvs
    PASS  electrical, parasitics, slack (36 of 36), corners, power, exceptions, clocks, sdc, constrained
    PASS  rtl          7 of 7 items passed
          note: not a full proof: 2669 of 60188 compare points rest on 20000 random cycles
    PASS  gatesim (18 of 18), ir, routing
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 157 of the die's 782 windows; --seed draws others
          note: 119096 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS color_corrector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The fourth goal is the locked outline, a die of at most 76,360 um2, which the frozen die meets at 76,357 um2. Worst
slack in sign-off, with extracted parasitics, 5% OCV and 30 ps of setup uncertainty:

====== ======= ============== ============
Mode   Corner  Setup (ps)     Hold (ps)
====== ======= ============== ============
func   SS      +43.6          +20.7
func   TT      +216.9         +14.0
func   FF      +268.1         +7.8
shift  SS      +473.3         +15.5
shift  TT      +610.9         +13.4
shift  FF      +689.4         +7.8
====== ======= ============== ============

TNS is 0 in every mode and corner. The worst hold at FF is a scan input in the lattice interpolator
(``u_lane0.u_lut.valid_stage[0]`` to ``pixel[0][38]``, pin SI), 1.1 ps less than on route-6, where the hold ECO had
added 931 buffers; on route-8 the route stage met the 5 ps margin at FF and the ECO changed nothing. The mean ``clk``
arrival is 234 ps at SS, with 32 ps of skew and 34 ps of clock slew, and the port registers lie within 3 ps of the mean.
The static IR drop, with the grid fed over all its M9 straps and each macro at 2.0 mW, is 0.44% on VDD and 0.43% on
VSS. Power over the workload run at TT is 100.8 mW, of which 79.8 mW is booked to the macros, an estimate that rests on
their typical Liberty and the 2.0 mW a macro of the limits. Mutants scored 30 of 30 and 20 of 20, coverage 99.6% of
lines and 99.7% of branches. The run wrote its 17 figures to runs/signoff.csv (setup slack 0.0436 ns, hold slack
0.0078 ns, 107,201 synthesized cells, utilization 53.1%).

The project's own checks after it::

    scan_flush: PASS 16 of 16 chains flushed with 256 bits, 1050 to 1255 flops, 16 macros held off
    reset_x: PASS 6 of 6 runs with every control output known after each reset (RTL and final netlist)
    clock_insertion: PASS latest clk arrival 272.4 ps, limit 350 ps, mean 251.1 ps over 15060 flops and 16 macros
    utilization: PASS 53.1% (cells 17166, taps 290, macros 22472 um2), target 53% +- 2, aspect 1.500
    vt_mix: PASS SLVT 19.5% of instances (23924 of 122396), limit 28%
    rc_correlation: PASS wire capacitance -4.4% (estimate 155.3 pF, extracted 162.5 pF, limit 5%), slack -10.5 ps at
                    worst over 200 endpoints, 0 beyond 20 ps
    stage_margins: PASS most optimistic +2.3 ps at place, limit 20 ps over 200 endpoints
    route_equivalence: PASS build/flow/final.v proved equal to the RTL with scan_en at 0
    own checks: all 8 passed
    signoff: SIGNOFF PASS color_corrector: 28 passed; ..., own checks: all 8 passed

This is the first run in which the command's verdict is SIGNOFF PASS and every own check passes, both flow results
included. ``make signoff`` nonetheless exited with status 1, because its last line compared the whole verdict line
with the two words SIGNOFF PASS. Commit 5d8e433 mends the comparison; the shell lines of the mended target give 0 on
this run's logs and 1 on a copy whose verdict reads FAIL.

Every own check failed on its bad input on route-8 (``make own-check-faults``, runs/release-1.0.rst).

The DRC deck ran on the command's seeded sample of 157 of the die's 782 windows. Further draws on route-8's GDS are
in runs/drc-coverage.rst.
