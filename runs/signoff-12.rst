Sign-off of release 1.2.1 from an empty build folder, both levels
=================================================================

Runs signoff-12 and signoff-13 are ``make signoff`` and then ``make LEVEL=color_corrector_seg16 signoff``, one after
the other, in a fresh clone of commit 4321c00 whose build folder started empty. Each run built the level from
synthesis to the GDS at 8 threads, ran the whole ``signoff run`` (6 jobs, both modes, ``--record``) and the project's
ten own checks. Their final DEFs were byte-identical to those of route-13 and seg16-10 (runs/route-13.rst).

Both gave SIGNOFF PASS with every own check passing on the same run:

- signoff-12, base on route-13: SIGNOFF PASS, 28 passed; own checks: all 10 passed.
- signoff-13, derivative on seg16-10: SIGNOFF PASS, 28 passed; own checks: all 10 passed.

The reports and logs of both runs stayed in that clone's build folder on the machine that ran them, which has since
been replaced, so this record keeps the figures that ``--record`` wrote to runs/signoff.csv (committed in c786b90) and
the figures read off the reports at the time (below). The verdict excerpts and own-check lines quoted in this project
for release 1.2.1 come from the release runs release-5 and release-6 and the own checks run on the same rebuilt
layouts (runs/release-1.2.1.rst), whose inputs are those of 4321c00.

Against release 1.2's sign-off runs
-----------------------------------

signoff-10 and signoff-11 are the runs of release 1.2 from an empty build folder (runs/signoff-10.rst).

================================= ================ ================ ================ ================
Figure                            signoff-12       signoff-10       signoff-13       signoff-11
================================= ================ ================ ================ ================
verdict                           PASS             OPEN (drop)      PASS             OPEN (drop)
setup, func at SS                 +39.4 ps         +57.5 ps         +37.6 ps         +49.7 ps
hold, func and shift at FF        +11.0 ps         +12.3 ps         +12.8 ps         +11.9 ps
power over the workload at TT     101.1 mW         100.9 mW         98.5 mW          98.1 mW
drop, VDD                         0.46%            4.26%            0.47%            2.85%
drop, VSS                         0.47%            8.01%            0.47%            5.70%
drop fed at                       landings         bump model       landings         bump model
cell area                         17,771.5 um2     17,614.8 um2     22,313.7 um2     22,108.4 um2
synthesized cells                 104,271          104,271          127,487          127,487
wire length                       952,062 um       955,868 um       1,248,550 um     1,242,803 um
stock DRC markers judged          165,217          not listed       199,116          not listed
own checks                        10 of 10         8 of 8           10 of 10         8 of 8
================================= ================ ================ ================ ================

The drop of signoff-12 and signoff-13 is fed at the block's landings (doc/plan.rst, section Supply landings); that
of signoff-10 and signoff-11 from the router's default bump model (runs/bump-plan.rst), which judges nothing. Hold is
the worst of both modes at FF: on the base +11.0 ps in shift and +11.5 ps in func. The cell area rises by the spare
swap's larger masters (runs/route-13.rst); the setup slack falls with the 30 M5 strap sets, which take M5 tracks from
the signal wires, and stays above the flow's 10 ps route margin.

Figures of the own checks read off signoff-12 and signoff-13:

================================= ============================ ============================
Own check                         signoff-12 (route-13)        signoff-13 (seg16-10)
================================= ============================ ============================
``clk`` insertion, latest / mean  271.5 / 257.7 ps             287.5 / 266.6 ps
utilization                       53.9%                        53.0%
SLVT share of instances           21.5%                        17.9%
RC: wire capacitance / slack      -0.1% / -14.8 ps             -1.2% / -13.9 ps
stage margins, most optimistic    -0.4 ps (place)              +2.6 ps (place)
``scan_flush``                    16 chains, 256 bits          16 chains, 256 bits
mutants                           30 of 30, 20 of 20           30 of 30, 20 of 20
line / branch coverage            99.6% / 99.7%                99.6% / 99.7%
================================= ============================ ============================
