Sign-off of release 1.4: signoff-19 and signoff-20
==================================================

After signoff-18 (runs/signoff-17.rst), commit e84e88a folded the reset-edge checks of the former ``resetedges`` run
into the ``resets`` run, so the base has 10 bench runs and the derivative 12, within the sign-off command's limit of
12. The commit changes the model's programs, the bench's run lists and documents; the RTL, constraints, flow and
settings are those of commit 98bfb56. ``make LEVEL=color_corrector_seg16 signoff`` (signoff-19) and ``make signoff``
(signoff-20) then ran one after the other in the clone in which route-14 and seg16-11 had been built from an empty
build folder (runs/route-14.rst), brought to commit f773f15. Before the runs, ``make final views`` at both levels
found every stage's inputs unchanged, so both runs judged the layouts route-14 and seg16-11 as built. Each runs
``signoff run`` on the level's own configuration with ``--record``, then the ten own checks.

signoff-19, derivative
----------------------

With its own checks the run took 96 minutes at ``-j 6``, beside three DRC draws of the base at a time::

    SIGNOFF PASS color_corrector_seg16: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: all 10 passed

Checks and times, as printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 64 s
    PASS  design       14 of 14 items passed, 100 s
    PASS  bench        16 of 16 items passed, 107 s
    PASS  structure    6 of 6 items passed, 146 s
    PASS  placement    4 of 4 items passed, 190 s
    PASS  coverage     3 of 3 items passed, 207 s
    PASS  grid         7 of 7 items passed, 281 s
    PASS  crossings    5 of 5 items passed, 331 s
    PASS  equiv        6 of 6 items passed, 476 s
    PASS  macros       7 of 7 items passed, 716 s
    PASS  lvs          7 of 7 items passed, 929 s
    PASS  electrical   13 of 13 items passed, 1236 s
    PASS  parasitics   3 of 3 items passed, 1243 s
    PASS  slack        36 of 36 items passed, 1250 s
    PASS  corners      11 of 11 items passed, 1254 s
    PASS  power        4 of 4 items passed, 1524 s
    PASS  rtl          7 of 7 items passed, 2496 s
    PASS  exceptions   3 of 3 items passed, 2899 s
    PASS  clocks       16 of 16 items passed, 2902 s
    PASS  sdc          23 of 23 items passed, 2902 s
    PASS  constrained  19 of 19 items passed, 2903 s
    PASS  gatesim      24 of 24 items passed, 2972 s
    PASS  ir           2 of 2 items passed, 3176 s
    PASS  routing      6 of 6 items passed, 4029 s
    PASS  mutants      2 of 2 items passed, 4554 s
    PASS  drc          3 of 3 items passed, 4998 s
    PASS  goals        4 of 4 items passed, 0 s

Notes that qualify the verdict, as printed::

    note: not a full proof: 2694 of 79202 compare points rest on 20000 random cycles (u_core.u_lane0.u_gamma.u_eval_b.curve_high_3[10], ...
    note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
    note: the deck ran on 180 of the die's 900 windows; --seed draws others
    note: 197658 markers lie in 13 rules that stock blocks break too, and are not judged

The rtl check paired every register of the derivative with no ``[[retimed]]`` entry, the first whole run to do so at
this level. 2,694 of 79,202 compare points rest on random cycles, of the same kind as the base's: the gamma
evaluators' wide products and the interpolators' last sums (runs/register-match.rst). The mutants check caught 30 of
30 and 20 of 20 in control, with no survivor. Coverage reached 841 of 844 lines and 346 of 347 branches; the three
lines left are those in commit_core that tb/README.rst describes.

Own checks::

    cell_list: PASS no instance off the production cell list and only clock cells, clock gates and clock pins on the clock trees ...
    clock_insertion: PASS latest clk arrival 275.9 ps ..., limit 350 ps, mean 262.4 ps over 18244 flops and 16 macros
    rc_correlation: PASS wire capacitance -1.0% (estimate 217.0 pF, extracted 219.3 pF, limit 5%), slack -13.3 ps at worst over 200 endpoints, 0 beyond 20 ps
    reset_x: PASS 6 of 6 runs with every control output known after each reset (RTL and build/seg16/flow/final.v)
    route_equivalence: PASS build/seg16/flow/final.v without its unused spare cells proved equal to the RTL with scan_en at 0
    scan_chains: PASS 25623 scan flops on 16 chains of their domains, 294 unused spare flops left out
    scan_flush: PASS 16 of 16 chains flushed with 256 bits, 1475 to 1659 flops, 16 macros held off, on build/seg16/flow/final.v
    stage_margins: PASS most optimistic +16.5 ps at route ..., limit 20 ps over 200 endpoints
    utilization: PASS 53.0% ..., target 53% +- 2, aspect 1.500 against 1.50
    vt_mix: PASS SLVT 17.9% of instances (28701 of 160194), limit 28%

The chains are 11 on ``clk`` of 1,658 to 1,659 flops and 5 on ``ring_clk`` of 1,475 to 1,476.

============================== ================== ================== ==================
Figure                         signoff-16 (1.3)   signoff-18         signoff-19
============================== ================== ================== ==================
verdict                        PASS               FAIL (design)      PASS
setup at SS                    +37.6 ps           +34.2 ps           +34.2 ps
hold at FF                     +12.8 ps           +11.5 ps           +11.5 ps
drop at the landings           0.47% / 0.47%      0.47% / 0.47%      0.47% / 0.47%
power at the workload          98.5 mW            not read           98.3 mW
cell area                      22,313.7 um2       not read           22,312.8 um2
synthesized cells              127,613            not read           127,365
wire length                    1,248,728 um       not read           1,259,230 um
stock DRC markers not judged   199,147            not run            197,658
============================== ================== ================== ==================

signoff-16's figures are from runs/signoff-14.rst; its synthesized cells are those of release 1.3's patched copy.
signoff-18 ran on the same layout and RTL as signoff-19, so its timing and drop figures agree.

signoff-20, base
----------------

The base's run started when signoff-19 had ended, in the same clone. With its own checks it took 86 minutes at ``-j 6``,
beside three DRC draws of the base at a time::

    SIGNOFF PASS color_corrector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: all 10 passed

Notes that qualify the verdict, as printed::

    note: not a full proof: 2667 of 60158 compare points rest on 20000 random cycles (u_lane0.u_gamma.u_eval_b.curve_high_3[10], ...
    note: survivor 91 (control): rtl/commit_ring.sv:57: '~acknowledge_sync' stuck at 0, in the logic of u_commit_ring.handshake_idle
    note: the deck ran on 157 of the die's 782 windows; --seed draws others
    note: 166295 markers lie in 13 rules that stock blocks break too, and are not judged

The bench check passed 14 of 14 items on the ten runs (15 of 15 on eleven in signoff-17). Coverage reached 841 of
844 lines and 346 of 347 branches, the same three lines of commit_core left. The mutants check caught 30 of 30 and
19 of 20 in control; the survivor is the one that tb/README.rst lists, as in signoff-17. The rtl check gave the same
2,667 of 60,158 points on random cycles as signoff-17.

Own checks, as in signoff-17::

    clock_insertion: PASS latest clk arrival 267.5 ps ..., limit 350 ps, mean 252.6 ps over 15064 flops and 16 macros
    rc_correlation: PASS wire capacitance +0.1% (estimate 162.4 pF, extracted 162.2 pF, limit 5%), slack -10.8 ps at worst over 200 endpoints, 0 beyond 20 ps
    scan_chains: PASS 19275 scan flops on 16 chains of their domains, 272 unused spare flops left out
    stage_margins: PASS most optimistic -0.4 ps at place ..., limit 20 ps over 200 endpoints
    utilization: PASS 53.8% ..., target 53% +- 2, aspect 1.500 against 1.50
    vt_mix: PASS SLVT 18.1% of instances (23180 of 127932), limit 28%

cell_list, reset_x, route_equivalence and scan_flush passed too. The figures that ``--record`` writes to
runs/signoff.csv (setup +33.9 ps at SS, hold +12.5 ps at FF, 100.7 mW, 104,738 synthesized cells, 952,407 um of
wire) are signoff-17's to the last digit, and its drop reads 0.46% / 0.47% as signoff-17's.

Files
-----

runs/signoff.csv holds the figures of signoff-19 and signoff-20. The logs stay in the clone's build folder
(build/checks/signoff_run.log and build/seg16/checks/signoff_run.log, with each run's report.json), which is not
committed.
