Sign-off of the derivative
==========================

Run signoff-7 is ``make LEVEL=color_corrector_seg16 signoff THREADS=8 SIGNOFF_JOBS=4`` in a checkout of commit
9659d61 whose build folder started empty at commit 66721d2: ``make LEVEL=color_corrector_seg16 final THREADS=8``
built run seg16-4 there from synthesis to the GDS (runs/seg16-4.rst), and at 9659d61, which changes only the summary
of the own checks, signoff/pending and records, every layout stage found its inputs unchanged. ``make signoff`` then
wrote the views, ran the whole ``signoff run signoff/color_corrector_seg16.toml`` (4 jobs, both modes, ``--record``)
and the project's own checks. Nothing in the checkout changed while it ran. The sign-off took 99 minutes.

The command's verdict::

    PASS  lock, size, design, bench (16 of 16), structure, placement, crossings, grid, coverage, equiv, lvs, macros
    PASS  electrical, parasitics, slack (36 of 36), corners, power, exceptions, clocks, sdc, constrained, ir
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
          note: not a full proof: 2716 of 79232 compare points rest on 20000 random cycles
    PASS  routing, mutants (2 of 2)
    PASS  drc          3 of 3 items passed
          note: the deck ran on 180 of the die's 900 windows; --seed draws others
          note: 244882 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  goals        4 of 4 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS color_corrector_seg16: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals are the throughput (2.1254 Gpixel/s, at least 2.1), the latency (39 cycles, at most 40, spread 0) and the
derivative's die area, 86,370 um2 against its goal of at most 86,370 um2, which was set from this outline (doc/plan.rst,
section Derivative: 16 segments). Worst slack in sign-off, with extracted parasitics, 5% OCV and 30 ps of setup
uncertainty:

====== ======= ============== ============
Mode   Corner  Setup (ps)     Hold (ps)
====== ======= ============== ============
func   SS      +38.4          +31.0
func   TT      +211.2         +22.1
func   FF      +260.4         +14.4
shift  SS      +270.8         +31.0
shift  TT      +479.9         +22.1
shift  FF      +601.0         +14.4
====== ======= ============== ============

TNS is 0 in every mode and corner. The worst setup path runs from lane 0's normalizer into the linearizer's green
evaluator; the worst hold at FF is a scan input in lane 0's key (``g_pixel_carry[3].held[11]`` to ``held[0]``, pin
SI), +14.4 ps against +7.8 ps on the base. The mean ``clk`` arrival at the registers is 254.3 ps at SS, with 32.7 ps
of skew and 38.5 ps of clock slew, and the port registers lie within 11.0 ps of the ``clk`` mean and 13.0 ps of the
``ring_clk`` mean in every mode and corner. The static IR drop, with the
grid fed over all its M9 straps (62 VDD and 63 VSS) and each macro at 2.0 mW, is 0.43% on both rails (3.0 mV), over
the workload at TT, 99.0 mW, of which 79.8 mW is booked to the macros. Mutants scored 30 of 30 and 20 of 20, coverage
99.6% of lines and 99.7% of branches, with the twelve bench runs and their gate-level copies passing. The run wrote
17 figures to runs/signoff.csv (setup slack 0.0384 ns, hold slack 0.0144 ns, 128,574 synthesized cells).

The sign-off command noted in its sdc check that the derivative's design file named ``constraints/func.sdc``, the
base's mode file, as the flow's constraints; commit f31c506 names ``constraints/func_seg16.sdc``. The check passed.

The project's own checks after it::

    scan_flush: PASS 16 of 16 chains flushed with 256 bits, 1474 to 1659 flops, 16 macros held off
    reset_x: PASS 6 of 6 runs with every control output known after each reset (RTL and final.v)
    clock_insertion: PASS latest clk arrival 290.9 ps, limit 350 ps, mean 274.2 ps over 18240 flops and 16 macros
    utilization: PASS 53.1% (cells 22405, taps 316, macros 22472 um2 over a core of 357.264 x 238.140 um)
    vt_mix: PASS SLVT 16.1% of instances (26090 of 161612), limit 28%
    rc_correlation: FAIL wire capacitance -7.2% (estimate 208.2 pF, extracted 224.3 pF, limit 5%), slack -9.9 ps
                    at worst over 200 endpoints, 0 beyond 20 ps
    stage_margins: PASS most optimistic +19.2 ps at route, limit 20 ps over 200 endpoints
    route_equivalence: PASS build/seg16/flow/final.v proved equal to the RTL with scan_en at 0
    own checks: 7 of 8 passed, open (signoff/pending): rc_correlation
    signoff: SIGNOFF PASS color_corrector_seg16: 28 passed; ..., own checks: 7 of 8 passed, open (signoff/pending):
             rc_correlation

``make signoff`` exited with status 0: the command's verdict is SIGNOFF PASS and the one failing own check has its row
in signoff/pending. The RC correlation miss is traced in runs/correlation-4.rst and correlation-5.rst.
