Release 1.1
===========

Release 1.1 adds the 16-segment derivative, ``color_corrector_seg16``, on the layout of run seg16-4, signed off in run
signoff-7 (runs/signoff-7.rst). The base at the same commit is release 1.0's block: its layout stages build route-8
again, and run signoff-6 signed it off from an empty build folder (runs/signoff-6.rst). This record gives the release
run of the sign-off command for the derivative, the checks of the own checks and of the hand-off views, and CI.

Release run
-----------

``signoff run signoff/color_corrector_seg16.toml --release -j 4 --out build/signoff/release_seg16`` ran once, on
commit 4ab6472, which adds the derivative's figures of signoff-7 to runs/signoff.csv, in the checkout of signoff-7
moved to that commit; ``make LEVEL=color_corrector_seg16 final views`` there found every stage's inputs unchanged.
With ``--release`` nothing may be open, and the recorded figures are compared with runs/signoff.csv. It took 95
minutes and exited with status 0. The verdict, as printed::

    PASS  lock, size, design, structure, placement, coverage, bench (16 of 16), grid, crossings, equiv, lvs, macros
    PASS  electrical, parasitics, slack (36 of 36), corners, power, rtl, ir, exceptions, clocks, sdc, constrained
    PASS  gatesim (24 of 24), routing, drc, mutants, goals (4 of 4)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS color_corrector_seg16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every recorded figure held. The notes are those of signoff-7: the RTL match rests 2,716 of its 79,232 compare points
on 20,000 random cycles rather than proof, the DRC deck ran on 180 of the die's 900 windows (the seed's draw, as in
signoff-7), 244,882 markers lie in 13 rules that stock blocks break too, and the figures that involve the macro are
estimates. The sdc check's note that the design file named the base's ``constraints/func.sdc`` stands at this
commit; commit f31c506 names the derivative's own file.

The command judges its own checks. The row of signoff/pending for the RC correlation names an own check of the
project (``own_checks:color_corrector_seg16:rc_correlation``), which the command does not run, so the release run
passing does not close it: the RC correlation stays open (runs/correlation-5.rst).

Own checks on their bad inputs
------------------------------

``make LEVEL=color_corrector_seg16 own-check-faults`` on seg16-4 (a copy of signoff-7's build folder, commit 9659d61
with the fix of commit cd6d785), every case as it must::

    scan_gate_off, long_chain, macro_enabled (scan_flush), held_flop (reset_x): FAIL as they must
    no_tree, slow_clock_root (clock_insertion), crowded_core (utilization), slvt_swap (vt_mix): FAIL as they must
    slacks_far_rc: FAIL as it must; slacks_close_rc: PASS as it must
    slacks_far_margins: FAIL as it must; slacks_close_margins: PASS as it must
    inverted_output (route_equivalence), shifted_pin (view_lef), scaled_arc (view_liberty): FAIL as they must

The first run, on commit 9659d61 alone, stopped at held_flop, which reported NOT FAIL: its bad input named the flop
without the derivative's ``u_core.`` prefix, so nothing was planted and the reset check passed on the real netlist.
Commit cd6d785 names it at either level. ``make LEVEL=color_corrector_seg16 check-floorplan-flipped`` fails the
floorplan check on the turned macro as it must (orientation R0 against R180, and four more failures). The summary of
the own checks, which counts a failing check with a pending row as open, passes its eight cases in CI
(``scripts/test_own_checks_summary.sh``), and a copy of the script whose rule for an open check reads 'listed or
failing' in place of 'listed and failing' fails three of them.

Hand-off
--------

``make LEVEL=color_corrector_seg16 handoff`` on seg16-4 (a copy of the build folder, commit 9659d61, work tree clean)
wrote build/seg16/handoff/ and checked it::

    handoff sdc func: read back alone, 514 port and clock slacks as written
    handoff sdc shift: read back alone, 514 port and clock slacks as written
    view_lef: PASS color_corrector_seg16 is 359.424 x 240.300 um as the routed die, and its 257 pins match the DEF
              in name, direction and use: 255 signal pins lie on the die edge within their DEF boxes, and 125
              supply shapes within theirs
    view_liberty: PASS 1410 port slacks at SS, TT, FF within 2 ps of flat timing, largest -0.66 ps (scan_out[12]
                  max at TT); left out: rst_n (its maximum delay ignores clock latency, which the model's arc
                  counts)

The folder holds the files of the base's hand-off under the derivative's name. The SS Liberty model's SHA-256 begins
a89b55ac and the LEF's 7badc575. doc/integration.rst, section The 16-segment derivative, gives the derivative's
figures beside the base's.

CI
--

.ci/run on a clean clone of commit 165b62d with an empty HOME: 10 of 10 steps passed in 15.3 minutes, both levels
side by side at 7 threads each, while sign-off run signoff-7 ran on 4 cores beside it::

    ci: color_corrector ci-signoff passed in 356 s
    ci: color_corrector ci-flow passed in 112 s
    ci: color_corrector check-floorplan passed in 33 s
    ci: color_corrector ci-early passed in 280 s
    ci: color_corrector ci-model passed in 57 s
    ci: color_corrector ci-release-rtl passed in 60 s
    ci: color_corrector_seg16 ci-signoff passed in 418 s
    ci: color_corrector_seg16 ci-flow passed in 179 s
    ci: color_corrector_seg16 check-floorplan passed in 21 s
    ci: color_corrector_seg16 ci-early passed in 295 s
    ci: 10 passed, 0 failed

After 165b62d the Makefile changed only in the own checks' bad inputs, which CI does not run; the other commits
change the derivative's design file, documents, records and the flow's notes. .ci/run on a clean clone of commit
428b3f7, the release record's own commit, with an empty HOME and nothing else running: 10 of 10 steps passed in 12.7
minutes.
