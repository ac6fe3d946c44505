Sign-off of release 1.4: signoff-17 and signoff-18
==================================================

``make signoff`` (signoff-17, the base) and ``make LEVEL=color_corrector_seg16 signoff`` (signoff-18, the derivative)
ran one after the other in a fresh clone of commit 98bfb56, on the layouts route-14 and seg16-11 that the same clone
built from an empty folder (runs/route-14.rst). Each runs ``signoff run`` on the level's own configuration with
``--record``, then the ten own checks. The configurations carry no register-match waiver any longer: the
interpolator's carried lattice enable has one name in the RTL and the netlist.

signoff-17, base
----------------

The run took 62 minutes at ``-j 6``, beside DRC draws of release 1.3's derivative::

    SIGNOFF PASS color_corrector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: all 10 passed

Notes that qualify the verdict, as printed::

    note: not a full proof: 2667 of 60158 compare points rest on 20000 random cycles (u_lane0.u_gamma.u_eval_b.curve_high_3[10], ...
    note: survivor 91 (control): rtl/commit_ring.sv:57: '~acknowledge_sync' stuck at 0, in the logic of u_commit_ring.handshake_idle
    note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
    note: the deck ran on 157 of the die's 782 windows; --seed draws others
    note: 166295 markers lie in 13 rules that stock blocks break too, and are not judged

The rtl check paired every register with no entry. 2,667 of 60,158 compare points rest on random cycles, registers
whose next state the proof leaves undecided: the gamma evaluators' wide products and the interpolators' last sums.
Trial runs of the check alone, with the old entry, with an entry narrowed to the carried enables and with none, left
the same kind and nearly the same number of points on random cycles (runs/register-match.rst). The surviving mutant is
the one that tb/README.rst lists.

Own checks::

    clock_insertion: PASS latest clk arrival 267.5 ps ..., limit 350 ps, mean 252.6 ps over 15064 flops and 16 macros
    rc_correlation: PASS wire capacitance +0.1% (estimate 162.4 pF, extracted 162.2 pF, limit 5%), slack -10.8 ps at worst over 200 endpoints, 0 beyond 20 ps
    scan_chains: PASS 19275 scan flops on 16 chains of their domains, 272 unused spare flops left out
    stage_margins: PASS most optimistic -0.4 ps at place ..., limit 20 ps over 200 endpoints
    utilization: PASS 53.8% ..., target 53% +- 2, aspect 1.500 against 1.50
    vt_mix: PASS SLVT 18.1% of instances (23180 of 127932), limit 28%

The chains are 12 on ``clk`` of 1,255 to 1,256 flops and 4 on ``ring_clk`` of 1,052 to 1,053, all flushed.

============================== ================== ==================
Figure                         signoff-14 (1.3)   signoff-17
============================== ================== ==================
setup at SS                    +39.4 ps           +33.9 ps
hold at FF                     +10.4 ps           +12.5 ps
``clk`` insertion, latest      271.5 ps           267.5 ps
SLVT share                     21.5%              18.1%
drop at the landings           0.46% / 0.47%      0.46% / 0.47%
power at the workload          101.1 mW           100.7 mW
synthesized cells              104,249            104,738
mutants, all / control         30 of 30, 20 of 20 30 of 30, 19 of 20
lines, branches                99.6%, 99.7%       99.6%, 99.7%
============================== ================== ==================

signoff-18, derivative
----------------------

The derivative's run started when signoff-17 had ended, in the same clone. It had not ended when this record was
written, so it has no verdict here, and its own checks had not run. Of the 24 checks that had ended, 23 passed and
design failed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 95 s
    FAIL  design       13 of 14 items passed, 108 s
    PASS  bench        17 of 17 items passed, 117 s
    PASS  structure    6 of 6 items passed, 183 s
    PASS  placement    4 of 4 items passed, 212 s
    PASS  coverage     3 of 3 items passed, 213 s
    PASS  grid         7 of 7 items passed, 304 s
    PASS  crossings    5 of 5 items passed, 503 s
    PASS  equiv        6 of 6 items passed, 612 s
    PASS  macros       7 of 7 items passed, 846 s
    PASS  lvs          7 of 7 items passed, 1163 s
    PASS  electrical   13 of 13 items passed, 1552 s
    PASS  parasitics   3 of 3 items passed, 1555 s
    PASS  slack        36 of 36 items passed, 1564 s
    PASS  corners      11 of 11 items passed, 1565 s
    PASS  power        4 of 4 items passed, 1679 s
    PASS  rtl          7 of 7 items passed, 2758 s
    PASS  exceptions   3 of 3 items passed, 2926 s
    PASS  clocks       16 of 16 items passed, 2929 s
    PASS  sdc          23 of 23 items passed, 2929 s
    PASS  constrained  19 of 19 items passed, 2929 s
    PASS  gatesim      26 of 26 items passed, 2931 s
    PASS  ir           2 of 2 items passed, 3047 s

The design check failed on one item::

    fail bench/runs: 13 runs (at most 12)

The command allows a level at most 12 bench runs, and ``resetedges`` is the derivative's thirteenth (the base has
11). Every run passes, but the run ends with SIGNOFF FAIL and the derivative is not signed off. The row
``color_corrector_seg16:design:bench/runs`` in signoff/pending lists it until ``resetedges`` is folded into an
existing run; with the row, the design check reads OPEN and exits 0, which CI's source checks need.

Its timing reports read setup +34.2 ps at SS and hold +11.5 ps at FF in both modes, and its drop check 0.47% on each
rail at its workload. The rtl, routing, mutants, drc and goals checks were still running.
