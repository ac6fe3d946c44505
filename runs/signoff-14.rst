Sign-off of the change eco1 from an empty build folder, both levels
===================================================================

Runs signoff-14, signoff-15 and signoff-16 are ``make signoff`` and ``make LEVEL=color_corrector_seg16 signoff`` in a
fresh clone whose build folder started empty. Each rebuilt the level's release 1.2.1 database at 8 threads, checked
its final DEF and masked GDS against eco/eco1/start.tsv, applied the change eco1 (runs/eco1.rst), synthesized the
patched copy, built the changed layout's views, drop and supply deck, ran the whole ``signoff run`` on the change's
configuration (6 jobs, both modes, ``--record``) and the project's ten own checks on the changed database.

- signoff-14, base, eco1-route-13, clone of commit 6cf5773: SIGNOFF PASS, 30 passed, the frozen check, the change's
  goals and its fault ``rerouted_neighbour`` included. The own checks that it ran passed 9 of 10: ``rc_correlation``
  could not run its pre-route estimate on the changed database, which is read from its DEF and keeps no global route
  (EST-0005). Commit 931d872 takes that estimate from the start database, and ``make eco1-own-checks`` on the same
  build then passed all ten.
- signoff-15, derivative, clone of commit 8c73878: stopped after the electrical check failed on the first patch,
  ``slew/func/SS: 4 pins over; worst spare_072_inv1a/A 0.3248 ns (at most 0.32)``. The spare inverter of the write
  word sat 17.8 um from the weak NOR5xp2 that drives that net. Commit dd12b21 places it next to the driver (runs/eco1.rst,
  section Patch).
- signoff-16, derivative, eco1-seg16-10, same clone at dd12b21: SIGNOFF PASS, 30 passed, the frozen check, the change's goals and its fault included.

Lines of signoff-14::

    PASS  frozen       25 of 25 items passed, 439 s
    PASS  equiv        6 of 6 items passed, 365 s
    PASS  rtl          7 of 7 items passed, 1728 s
    PASS  faults       1 of 1 items passed, 421 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS color_corrector_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

    faults rerouted_neighbour caught by frozen:layer/M1: 1 changes: _118542_ (VIA12 new at 120.663 113.823)
    goals nets_rerouted 22 (at most 22)

``record`` had no figures of the change configurations to hold yet; these runs wrote them to runs/signoff.csv.

Against release 1.2.1
---------------------

================================= ================ ================ ================ ================
Figure                            signoff-14       signoff-12       signoff-16       signoff-13
                                  (eco1)           (1.2.1)          (eco1)           (1.2.1)
================================= ================ ================ ================ ================
verdict                           PASS             PASS             PASS             PASS
setup, func at SS                 +39.4 ps         +39.4 ps         +37.6 ps         +37.6 ps
hold, worst of both modes at FF   +10.4 ps         +11.0 ps         +12.8 ps         +12.8 ps
power over the workload at TT     101.1 mW         101.1 mW         98.5 mW          98.5 mW
drop, VDD / VSS                   0.46% / 0.47%    0.46% / 0.47%    0.47% / 0.47%    0.47% / 0.47%
cell area                         17,771.5 um2     17,771.5 um2     22,313.7 um2     22,313.7 um2
synthesized cells                 104,249          104,271          127,613          127,487
wire length                       952,221 um       952,062 um       1,248,728 um     1,248,550 um
stock DRC markers judged          165,228          165,217          199,147          199,116
own checks                        10 of 10         10 of 10         10 of 10         10 of 10
================================= ================ ================ ================ ================

The synthesized cells are those of the patched copy, which the equiv check compares the changed netlist with. The
base's worst hold is the shift mode's at FF, ``scan_in[0]`` to ``u_lane1.u_gamma.u_eval_g.curve_low_3[4]`` SI,
+10.4 ps, a port path that the change does not reach; its func mode reads +11.5 ps as in signoff-12. The derivative's figures are signoff-13's but for the synthesized cells, the wire length and the stock markers.
The wire length grows by the 22 rerouted nets.
