Release 1.0
===========

Release 1.0 is the layout of run route-8, signed off in run signoff-5 (runs/signoff-5.rst). This record gives the
release run of the sign-off command, the checks of the own checks and of the hand-off views, and the rebuild at the
release commit.

Release run
-----------

``signoff run signoff/color_corrector.toml --release -j 6`` ran once, on commit bf5ae75, which removed the last row of
signoff/pending, in a checkout whose build folder held route-8. With ``--release`` nothing may be open, and the
recorded figures are compared with runs/signoff.csv. The verdict, as printed::

    PASS  lock, design, size, structure, bench (13 of 13), placement, coverage, grid, crossings, macros, equiv, lvs
    PASS  electrical, parasitics, slack (36 of 36), corners, power, ir, rtl, gatesim, exceptions, clocks, sdc
    PASS  constrained, routing, mutants, drc, goals (4 of 4)
    PASS  record       19 of 19 items passed
    SIGNOFF PASS color_corrector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure came out as signoff-5 recorded it (setup slack 0.043561 ns, hold slack 0.007794 ns, power 100.79 mW,
wire 962,169 um). The notes are those of signoff-5: the RTL match rests 2,669 of its 60,188 compare points on 20,000
random cycles rather than proof, the DRC deck ran on the 157 windows of seed 1, and the macro's figures are estimates.

Own checks on their bad inputs
------------------------------

``make own-check-faults`` on route-8, every case as it must::

    scan_gate_off, long_chain, macro_enabled (scan_flush), held_flop (reset_x): FAIL as they must
    no_tree, slow_clock_root (clock_insertion), crowded_core (utilization), slvt_swap (vt_mix): FAIL as they must
    slacks_far_rc: FAIL as it must; slacks_close_rc: PASS as it must
    slacks_far_margins: FAIL as it must; slacks_close_margins: PASS as it must
    inverted_output (route_equivalence), shifted_pin (view_lef), scaled_arc (view_liberty): FAIL as they must

Hand-off
--------

``make handoff`` on route-8 (commit bf5ae75, work tree clean) wrote build/handoff/ and checked it::

    handoff sdc func: read back alone, 514 port and clock slacks as written
    handoff sdc shift: read back alone, 514 port and clock slacks as written
    view_lef: PASS color_corrector is 337.878 x 225.990 um as the routed die, and its 257 pins match the DEF in name,
              direction and use: 255 signal pins lie on the die edge within their DEF boxes, and 59 supply shapes
              within theirs
    view_liberty: PASS 1410 port slacks at SS, TT, FF within 2 ps of flat timing, largest -0.65 ps (scan_out[5] max
                  at SS); left out: rst_n (its maximum delay ignores clock latency, which the model's arc counts)

The folder holds ``color_corrector.gds`` (171 MB), ``color_corrector.lef``, the netlist ``color_corrector.v``,
``color_corrector_ss.lib``, ``_tt.lib`` and ``_ff.lib``, SPEF for the three corners, ``color_corrector_func.sdc`` and
``color_corrector_shift.sdc``, ``tech/`` (``libs.tcl``, ``cells.tcl``, ``rc.tcl`` and ``stage_margins.tsv``),
``runs/correlation-1.rst`` to ``correlation-3.rst``, and a MANIFEST with the size and SHA-256 of each file and the
commit. The SS Liberty model's SHA-256 begins 1f7d9a2c and the LEF's 5be4fc89. doc/integration.rst tells the chip
team what the models leave out.

Rebuild at the release commit
-----------------------------

The commits after fc2e630 change documents, records, the last comparison of ``make signoff``, the
``integration-figures`` target and the flow's own IR stage, which ``make signoff`` does not run. In the route-8
checkout moved to commit 4fe8a1b, ``make final views`` found every stage's inputs unchanged from synthesis to the GDS,
and wrote the views again (their thread count had differed); the SS model and the LEF came out byte for byte as in
the hand-off folder.

CI
--

.ci/run on a clean clone of commit 4fe8a1b, with an empty HOME: 5 of 5 steps passed in 12.5 minutes (ci-signoff
226 s, ci-model 33 s, ci-flow 147 s, check-floorplan 26 s, ci-early 320 s), and again on commit 40d768d, which
added the DRC record, in 14.6 minutes beside two DRC draws. The commits after it change only documents and records.
