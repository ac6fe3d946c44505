Release 1.2
===========

Release 1.2 is commit 00c9ed5, the respin of both levels with spare cells, the 25-set M5 strap rule and the fitted
layer capacitance, on the layouts of runs route-11 (base) and seg16-8 (derivative). It is the last commit that changes
a build input: the commits after it change documents and records only. It is not signed off. The static drop fed from
the bump plan is over 2% on both levels, and the release run of the sign-off command fails on it at each level.

Release runs
------------

``signoff run signoff/color_corrector.toml --release -j 12 --out build/signoff/release_base`` and then
``signoff run signoff/color_corrector_seg16.toml --release -j 12 --out build/signoff/release_seg16`` ran once each,
one after the other, on commit 00c9ed5, in the checkout of signoff-8 and signoff-9 moved to that commit. There ``make
final views ir`` found the base's layout stages unchanged. A comment in the derivative's settings had changed after
db1a7f6 (commit 3def862), so make ran the derivative's stages from the floorplan again, and they gave seg16-8's final
DEF (SHA-256 419818c7...) byte for byte, and so its GDS (7065f78b...) unchanged. The base's GDS is route-11's
(6bba2ac9...). Both runs exited with status 1. The verdicts, as printed::

    base, 18 minutes:
    PASS  lock, size, bench (14 of 14), structure, placement, design, grid, coverage, crossings, equiv, macros
    PASS  parasitics, electrical, slack (36 of 36), corners, lvs, mutants, gatesim (20 of 20), power, exceptions
    PASS  clocks, sdc, constrained, routing, drc, rtl, goals (4 of 4), record (19 of 19)
    FAIL  ir           0 of 2 items passed, 977 s
            fail drop/VDD: 4.262 % (at most 2), 29.8 mV at u_lane1.u_lut.g_bank[0].u_bank.u_ram (165.176, 43.008)
            fail drop/VSS: 8.0103 % (at most 2), 56.1 mV at u_lane1.u_lut.g_bank[6].u_bank.u_ram (300.716, 43.008)
            note: static, with ideal supplies: VDD at the 396 points of power.sources; VSS at the 432 points of
            power.sources
    SIGNOFF FAIL color_corrector (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt,
            levels, faults

    derivative, 27 minutes:
    PASS  lock, size, bench (16 of 16), structure, placement, design, grid, coverage, crossings, equiv, macros, lvs
    PASS  electrical, parasitics, slack (36 of 36), corners, mutants, gatesim (24 of 24), power, exceptions, sdc
    PASS  clocks, constrained, drc, rtl, routing, goals (4 of 4), record (19 of 19)
    FAIL  ir           0 of 2 items passed, 1092 s
            fail drop/VDD: 2.8476 % (at most 2), 19.9 mV at u_core.u_lane1.u_lut.g_bank[1].u_bank.u_ram (214.424,
            43.008)
            fail drop/VSS: 5.6961 % (at most 2), 39.9 mV at u_core.u_lane1.u_lut.g_bank[6].u_bank.u_ram (322.262,
            43.008)
            note: static, with ideal supplies: VDD at the 792 points of power.sources; VSS at the 792 points of
            power.sources
    SIGNOFF FAIL color_corrector_seg16 (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna,
            rebuilt, levels, faults

With ``--release`` a row of signoff/pending does not hold a check open, so ``ir`` fails where the sign-off runs
signoff-8 and signoff-9 printed it open. Every other check passed, and every figure of runs/signoff.csv held on both
levels. The drop is fed from the registered bump plan of commit 00c9ed5 (runs/bump-plan.rst). The notes are those of
signoff-8 and signoff-9: the RTL match rests 2,654 of 60,188 compare points (base) and 2,708 of 79,232 (derivative)
on 20,000 random cycles rather than proof, the DRC deck ran on one draw of 157 of 782 windows (base) and 180 of 900
(derivative), with the further draws in runs/drc-coverage.rst, the macro's figures are estimates, and the mutant
draws set aside 29 (base) and 5 and 107 (derivative, all and control) mutants that change only a RAM's idle pins,
unused reads or word order, or scan mode, and drew others in their place.

Own checks and hand-off
-----------------------

In the same checkout, on commit 00c9ed5, ``make own-checks`` passed all 8 own checks on both levels with the figures of
signoff-8 and signoff-9 (runs/signoff-8.rst, runs/signoff-9.rst). ``make handoff`` and ``make
LEVEL=color_corrector_seg16 handoff`` found every hand-off stage's inputs unchanged, wrote MANIFESTs naming commit
00c9ed5, and checked the views::

    view_lef: PASS color_corrector is 337.878 x 225.990 um as the routed die, and its 257 pins match the DEF in name,
              direction and use: 255 signal pins lie on the die edge within their DEF boxes, and 59 supply shapes
              within theirs
    view_liberty: PASS 1410 port slacks at SS, TT, FF within 2 ps of flat timing, largest -1.11 ps (scan_out[11]
                  max at SS); left out: rst_n (its maximum delay ignores clock latency, which the model's arc counts)
    view_lef: PASS color_corrector_seg16 is 359.424 x 240.300 um as the routed die, and its 257 pins match the DEF
              in name, direction and use: 255 signal pins lie on the die edge within their DEF boxes, and 125
              supply shapes within theirs
    view_liberty: PASS 1410 port slacks at SS, TT, FF within 2 ps of flat timing, largest -0.64 ps (scan_out[15]
                  max at TT); left out: rst_n (its maximum delay ignores clock latency, which the model's arc counts)

The SS Liberty models' SHA-256 begin c4252f0f (base) and ee243b88 (derivative), the LEFs' 5be4fc89 and 7badc575.

Not done
--------

- Neither level is signed off, and release 1.2 goes to integration as a release with one open item, the drop fed
  from the bump plan, listed in signoff/pending for both levels after three attempts each (runs/bump-plan.rst).
- The release runs used the checkout of signoff-8 and signoff-9, not a fresh build folder. Runs signoff-10 and
  signoff-11 then rebuilt both levels from an empty folder on the same build inputs, with the same layouts
  (runs/signoff-10.rst).

CI
--

.ci/run on a clean clone of commit 77cbd18, the first commit after the release commit, whose build inputs are the
release commit's, with an empty HOME and nothing else running: 13 of 13 steps passed in 571 seconds::

    ci: color_corrector ci-signoff passed in 196 s
    ci: color_corrector ci-flow passed in 68 s
    ci: color_corrector check-floorplan passed in 17 s
    ci: color_corrector check-floorplan-unchained passed in 2 s
    ci: color_corrector ci-early passed in 150 s
    ci: color_corrector ci-release-rtl passed in 37 s
    ci: color_corrector ci-model passed in 38 s
    ci: color_corrector_seg16 ci-signoff passed in 240 s
    ci: color_corrector_seg16 ci-flow passed in 85 s
    ci: color_corrector_seg16 check-floorplan passed in 14 s
    ci: color_corrector_seg16 check-floorplan-unchained passed in 1 s
    ci: color_corrector_seg16 ci-early passed in 180 s
    ci: color_corrector_seg16 ci-release-rtl passed in 51 s
    ci: 13 passed, 0 failed
