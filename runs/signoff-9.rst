Sign-off of the derivative's respin, from an empty build folder
===============================================================

Run signoff-9 is ``make LEVEL=color_corrector_seg16 signoff`` in the same fresh clone of commit db1a7f6 as signoff-8,
with the derivative's build folder empty: the layout from synthesis to the GDS at 8 threads, the views, the whole
``signoff run`` (6 jobs, both modes, ``--record``) and the project's own checks. It started when signoff-8 had ended
and took 65 minutes with its own checks, beside DRC draws of the base, CI and the drop trials.

The layout is seg16-8's: the final DEF is byte-identical to that of seg16-8's build (runs/route-11.rst). Every stage
printed seg16-8's figures (setup +39.3 ps at SS and hold +12.3 ps at FF after the ECO, 169,174 instances with 10,830
taps, 147 spare islands).

The command's verdict::

    PASS  lock, size, design, bench (16 of 16), structure, placement, coverage, grid, crossings, equiv, macros, lvs
    PASS  parasitics, electrical, slack (36 of 36), corners, power, exceptions, clocks, sdc, constrained
    PASS  gatesim      24 of 24 items passed
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 6.9151 % (at most 2), 48.4 mV at u_core.u_lane1.u_lut.g_bank[6].u_bank.u_ram
          fail drop/VSS: 6.1636 % (at most 2), 43.1 mV at u_core.u_lane0.u_lut.g_bank[7].u_bank.u_ram
          note: static, with ideal supplies: VDD at the 706 points of power.sources; VSS at the 910 points of
          power.sources
    PASS  rtl          7 of 7 items passed
          note: not a full proof: 2708 of 79232 compare points rest on 20000 random cycles
    PASS  routing, mutants (30 of 30 and 20 of 20)
    PASS  drc          3 of 3 items passed
          note: the deck ran on 180 of the die's 900 windows; --seed draws others
          note: 168412 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  goals        4 of 4 items passed
    SIGNOFF OPEN color_corrector_seg16 (not signed off): 27 passed; open: ir; not applicable: frozen, antenna,
          rebuilt, levels, faults, record

The goals now include the locked outline goal, die at most 86,370 um2 (86,369.6 um2). The drop is judged fed from the
bump plan and stays open in signoff/pending (runs/bump-plan.rst).

============================================ ============ ============
Figure                                       signoff-9    signoff-7
============================================ ============ ============
setup, func at SS                            +49.7 ps     +38.4 ps
hold, func and shift at FF                   +11.9 ps     +14.4 ps
hold, func at SS                             +26.4 ps
power over the workload at TT                98.1 mW      99.0 mW
drop, fed at the M9 pins, VDD / VSS          0.43 / 0.43% 0.43 / 0.43%
drop, fed from the bump plan, VDD / VSS      6.92 / 6.16%
cell area                                    22,108.4 um2 22,404.6 um2
synthesized cells                            127,487      128,574
wire length                                  1,242,803 um 1,265,000 um
coverage, lines and branches                 99.6 / 99.7% 99.6 / 99.7%
============================================ ============ ============

Hold at FF is 11.9 ps, 0.1 ps under the 12 ps hold margin of the route and ECO stages, on a scan input
(``u_core.u_lane1.u_gamma.u_eval_g.result[15]`` to ``u_core.u_lane0.u_gamma.u_eval_g.fraction_3[4]``, pin SI). The
flow read +12.3 ps there, and the ECO repairs only what its own extraction shows under the margin.

The project's own checks after it::

    scan_flush: PASS 16 of 16 chains flushed with 256 bits, 1474 to 1659 flops, 16 macros held off
    reset_x: PASS 6 of 6 runs with every control output known after each reset
    clock_insertion: PASS latest clk arrival 269.5 ps, limit 350 ps, mean 256.1 ps over 18240 flops and 16 macros
                     (294 spare flops left out)
    utilization: PASS 52.8% (cells 22108, taps 316, macros 22472 um2 over a core of 357.264 x 238.140 um)
    vt_mix: PASS SLVT 18.8% of instances (29751 of 158344), limit 28%
    rc_correlation: PASS wire capacitance -0.8% (estimate 214.3 pF, extracted 216.0 pF, limit 5%), slack -19.0 ps
                    at worst over 200 endpoints, 0 beyond 20 ps
    stage_margins: PASS most optimistic -10.0 ps at route, limit 20 ps over 200 endpoints
    route_equivalence: PASS build/seg16/flow/final.v with its 2940 spare cells open proved equal to the RTL
    own checks: all 8 passed

``make signoff`` exited with status 2, since the verdict is not SIGNOFF PASS. The figures of runs/signoff.csv for the
derivative were written by this run.

Own checks on their bad inputs
------------------------------

``make LEVEL=color_corrector_seg16 own-check-faults`` on signoff-9's build, with the spares in and the bad inputs of
commits d7b0dc9 and d69cc4c (runs/signoff-8.rst), every case as it must::

    scan_gate_off, long_chain, macro_enabled (scan_flush), held_flop (reset_x): FAIL as they must
    no_tree, slow_clock_root, unclocked_flop (clock_insertion): FAIL as they must
        unclocked_flop: clock_insertion: FAIL 25625 clock pins are clocked, of 25626 flops and macros (294 spare
        flops left out)
    crowded_core (utilization), slvt_swap (vt_mix): FAIL as they must
    slacks_far_rc, slacks_far_margins: FAIL as they must; slacks_close_rc, slacks_close_margins: PASS as they must
    inverted_output, unclocked_flop_netlist (route_equivalence, on copies with the spares open): FAIL as they must
    shifted_pin (view_lef), scaled_arc (view_liberty): FAIL as they must

``make LEVEL=color_corrector_seg16 check-floorplan-unchained`` gave ``FAIL: 1 of 25610 scan flops on no chain`` on its
bad input, as it must, and also found that the shortened chain 0 now ends on a synchronizer's first stage; on the
placed design the check passed with ``0 flops that are neither scan flops nor listed spares, 294 spare flops left out``.
