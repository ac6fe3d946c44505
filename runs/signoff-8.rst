Sign-off of the base's respin, from an empty build folder
=========================================================

Run signoff-8 is ``make signoff`` for the base, ``color_corrector``, in a fresh clone of commit db1a7f6 whose build
folder started empty: the layout from synthesis to the GDS at 8 threads, the views, the whole ``signoff run`` (6 jobs,
both modes, ``--record``) and the project's own checks. Nothing in the checkout changed while it ran. It took 42
minutes, beside two DRC draws of the same GDS and the drop trials of runs/bump-plan.rst.

The layout is route-11's: the final DEF and netlist are byte-identical to those of route-11's build (runs/route-11.rst).
Every stage printed route-11's figures (setup +46.9 ps at SS and hold +12.3 ps at FF after the ECO, 137,217
instances with 9,937 taps, 136 spare islands).

The command's verdict::

    PASS  lock, size, design, structure, placement, bench (14 of 14), grid, crossings, equiv, macros, coverage, lvs
    PASS  electrical, parasitics, slack (36 of 36), corners, power, exceptions, clocks, sdc, constrained
    PASS  rtl          7 of 7 items passed
          note: not a full proof: 2654 of 60188 compare points rest on 20000 random cycles
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 18.297 % (at most 2), 128 mV at u_lane0.u_lut.g_bank[7].u_bank.u_ram (328.418, 183)
          fail drop/VSS: 6.238 % (at most 2), 43.7 mV at u_lane0.u_lut.g_bank[7].u_bank.u_ram (328.418, 183)
          note: static, with ideal supplies: VDD at the 216 points of power.sources; VSS at the 408 points of
          power.sources
    PASS  gatesim (20 of 20), routing, mutants (30 of 30 and 20 of 20)
    PASS  drc          3 of 3 items passed
          note: the deck ran on 157 of the die's 782 windows; --seed draws others
          note: 141435 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  goals        4 of 4 items passed
    SIGNOFF OPEN color_corrector (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt,
          levels, faults, record

The drop is judged fed from the bump plan, whose only VDD bump on the base's die lies in its south-west corner
(runs/bump-plan.rst). It stays open in signoff/pending. The spare cells passed structure, equiv, rtl, clocks and
constrained without an entry.

============================================ ============== ==============
Figure                                       signoff-8      signoff-6
============================================ ============== ==============
setup, func at SS                            +57.5 ps       +43.6 ps
hold, func and shift at FF                   +12.3 ps       +7.8 ps
hold, func at SS                             +24.1 ps
power over the workload at TT                100.9 mW       100.8 mW
drop, fed at the M9 pins, VDD / VSS          0.44 / 0.43%   0.44 / 0.43%
drop, fed from the bump plan, VDD / VSS      18.30 / 6.24%
cell area                                    17,614.8 um2   17,166.5 um2
synthesized cells                            104,271        107,201
wire length                                  955,868 um     962,169 um
coverage, lines and branches                 99.6 / 99.7%   99.6 / 99.7%
============================================ ============== ==============

The synthesized cells fell because synthesis reads the layer values, which the respin changed. Its netlist is proved
equal to release 1.0's RTL in CI. The drop fed at the M9 pins comes from ``--only power,ir`` on this build without the
bump plan (runs/bump-plan.rst).

The project's own checks after it::

    scan_flush: PASS 16 of 16 chains flushed with 256 bits, 1050 to 1255 flops, 16 macros held off
    reset_x: PASS 6 of 6 runs with every control output known after each reset (RTL and build/flow/final.v)
    clock_insertion: PASS latest clk arrival 254.6 ps at u_loader_core.result_rdata[14]$_DFF_P_/CLK, limit 350 ps,
                     mean 237.7 ps over 15060 flops and 16 macros (272 spare flops left out)
    utilization: PASS 53.7% (cells 17615, taps 290, macros 22472 um2 over a core of 335.718 x 223.830 um)
    vt_mix: PASS SLVT 23.5% of instances (29872 of 127280), limit 28%
    rc_correlation: PASS wire capacitance +0.7% (estimate 162.8 pF, extracted 161.7 pF, limit 5%), slack +16.0 ps
                    at worst over 200 endpoints, 0 beyond 20 ps
    stage_margins: PASS most optimistic +16.8 ps at synth (u_lane1.u_lut.vertex[64]$_DFF_P_/D), limit 20 ps
    route_equivalence: PASS build/flow/final.v with its 2720 spare cells open proved equal to the RTL
    own checks: all 8 passed
    signoff: SIGNOFF OPEN color_corrector (not signed off): 27 passed; open: ir; ..., own checks: all 8 passed

``make signoff`` exited with status 2, since the verdict is not SIGNOFF PASS. The figures of runs/signoff.csv were
written by this run.

Own checks on their bad inputs
------------------------------

``make own-check-faults`` on signoff-8's build, with the spares in and the bad inputs of commits d7b0dc9 and d69cc4c (the SLVT case leaves
the dont_touch spare gates as they are, and the unclocked flop case takes every signal wire off, since the extraction
stopped on the moved pin's old leaf wire; both failed to make their bad input on the first try)::

    scan_gate_off, long_chain, macro_enabled (scan_flush), held_flop (reset_x): FAIL as they must
    no_tree, slow_clock_root, unclocked_flop (clock_insertion): FAIL as they must
        unclocked_flop: clock_insertion: FAIL 19277 clock pins are clocked, of 19278 flops and macros (272 spare
        flops left out)
    crowded_core (utilization), slvt_swap (vt_mix): FAIL as they must
    slacks_far_rc, slacks_far_margins: FAIL as they must; slacks_close_rc, slacks_close_margins: PASS as they must
    inverted_output, unclocked_flop_netlist (route_equivalence, on copies with the spares open): FAIL as they must
    shifted_pin (view_lef), scaled_arc (view_liberty): FAIL as they must

``make check-floorplan-unchained`` on the same build gave ``FAIL: 1 of 19262 scan flops on no chain`` on its bad
input, as it must, beside ``PASS: 0 flops that are neither scan flops nor listed spares, 272 spare flops left out`` on
the placed design.
