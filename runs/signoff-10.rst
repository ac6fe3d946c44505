Sign-off of release 1.2 from an empty build folder, both levels
===============================================================

Runs signoff-10 and signoff-11 are ``make signoff`` and then ``make LEVEL=color_corrector_seg16 signoff``, one after
the other, in a fresh clone of commit 1e8f8ce whose build folder started empty. That commit's build inputs are those
of the release commit 00c9ed5, since the commit between them changes documents only. Each run built the level from
synthesis to the GDS at 8 threads, ran the whole ``signoff run`` (6 jobs, both modes, ``--record``) and the project's
own checks. The base took 38 minutes and the derivative 49, with nothing else running beside them.

Both layouts came out as released. The final DEFs are byte-identical to route-11's (SHA-256 1a9b119c...) and
seg16-8's (419818c7...). The GDS files differ from those of signoff-8 and signoff-9 only in the date fields of the
library and structure headers (2,232 and 2,184 bytes, all inside the 279 and 273 BGNLIB and BGNSTR records), so the
DRC draws of runs/drc-coverage.rst stand for them. Every layout stage printed route-11's and seg16-8's figures.
runs/signoff.csv came out unchanged.

The verdicts::

    signoff-10, base:
    PASS  lock, size, bench (14 of 14), placement, structure, design, grid, coverage, equiv, crossings, lvs
    PASS  parasitics, electrical, slack (36 of 36), corners, macros, power, exceptions, clocks, constrained, sdc
    OPEN  ir           0 of 2 items passed, 932 s
            fail drop/VDD: 4.262 % (at most 2), 29.8 mV at u_lane1.u_lut.g_bank[0].u_bank.u_ram (165.176, 43.008)
            fail drop/VSS: 8.0103 % (at most 2), 56.1 mV at u_lane1.u_lut.g_bank[6].u_bank.u_ram (300.716, 43.008)
    PASS  gatesim (20 of 20), rtl, routing, mutants, drc, goals (4 of 4)
    SIGNOFF OPEN color_corrector (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt,
            levels, faults, record

    signoff-11, derivative:
    PASS  lock, size, bench (16 of 16), structure, design, placement, grid, coverage, crossings, equiv, lvs
    PASS  electrical, parasitics, slack (36 of 36), corners, macros, power, exceptions, clocks, sdc, constrained
    PASS  gatesim (24 of 24), rtl
    OPEN  ir           0 of 2 items passed, 1883 s
            fail drop/VDD: 2.8476 % (at most 2), 19.9 mV at u_core.u_lane1.u_lut.g_bank[1].u_bank.u_ram (214.424,
            43.008)
            fail drop/VSS: 5.6961 % (at most 2), 39.9 mV at u_core.u_lane1.u_lut.g_bank[6].u_bank.u_ram (322.262,
            43.008)
    PASS  routing, mutants, drc, goals (4 of 4)
    SIGNOFF OPEN color_corrector_seg16 (not signed off): 27 passed; open: ir; not applicable: frozen, antenna,
            rebuilt, levels, faults, record

The drop is judged fed from the registered bump plan (runs/bump-plan.rst) and stays open in signoff/pending. The
notes are those of release-3 and release-4 (runs/release-1.2.rst). The derivative's control mutants set aside 108
this time against 107 in release-4, since the draw replaces them.

================================= ================ ================ ================ ================
Figure                            signoff-10       signoff-8        signoff-11       signoff-9
================================= ================ ================ ================ ================
setup, func at SS                 +57.5 ps         +57.5 ps         +49.7 ps         +49.7 ps
hold, func and shift at FF        +12.3 ps         +12.3 ps         +11.9 ps         +11.9 ps
power over the workload at TT     100.9 mW         100.9 mW         98.1 mW          98.1 mW
drop from the bump plan, VDD      4.26%            18.30%           2.85%            6.92%
drop from the bump plan, VSS      8.01%            6.24%            5.70%            6.16%
cell area                         17,614.8 um2     17,614.8 um2     22,108.4 um2     22,108.4 um2
synthesized cells                 104,271          104,271          127,487          127,487
wire length                       955,868 um       955,868 um       1,242,803 um     1,242,803 um
================================= ================ ================ ================ ================

signoff-8 and signoff-9 fed the drop from the first registration of the plan, whose only base VDD bump lay in the
south-west corner.

The project's own checks after each run::

    base:
    scan_flush: PASS 16 of 16 chains flushed with 256 bits, 1050 to 1255 flops, 16 macros held off
    reset_x: PASS 6 of 6 runs with every control output known after each reset (RTL and build/flow/final.v)
    clock_insertion: PASS latest clk arrival 254.6 ps, limit 350 ps, mean 237.7 ps over 15060 flops and 16 macros
                     (272 spare flops left out)
    utilization: PASS 53.7% (cells 17615, taps 290, macros 22472 um2 over a core of 335.718 x 223.830 um)
    vt_mix: PASS SLVT 23.5% of instances (29872 of 127280), limit 28%
    rc_correlation: PASS wire capacitance +0.7% (estimate 162.8 pF, extracted 161.7 pF, limit 5%), slack +16.0 ps
                    at worst over 200 endpoints, 0 beyond 20 ps
    stage_margins: PASS most optimistic +16.8 ps at synth, limit 20 ps over 200 endpoints
    route_equivalence: PASS build/flow/final.v with its 2720 spare cells open proved equal to the RTL
    own checks: all 8 passed

    derivative:
    rc_correlation: PASS wire capacitance -0.8% (estimate 214.3 pF, extracted 216.0 pF, limit 5%), slack -19.0 ps
                    at worst over 200 endpoints, 0 beyond 20 ps
    stage_margins: PASS most optimistic -10.0 ps at route, limit 20 ps over 200 endpoints
    route_equivalence: PASS build/seg16/flow/final.v with its 2940 spare cells open proved equal to the RTL
    own checks: all 8 passed

The derivative's other five own checks printed signoff-9's lines (runs/signoff-9.rst). Each ``make signoff`` exited
with status 2, since the verdict is not SIGNOFF PASS.
