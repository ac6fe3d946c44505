Release 1.2.1
=============

Release 1.2.1 is commit c786b90, both levels on the layouts of runs route-13 (base) and seg16-10 (derivative), with the
block's supply landings, the spare islands' production masters and the cell-list check. It is the last commit that
changes a build input: it adds the figures of signoff-12 and signoff-13 to runs/signoff.csv, which the sign-off
command's ``record`` check reads, and otherwise changes documents only against 4321c00, the commit that signoff-12 and
signoff-13 built from an empty folder (runs/signoff-12.rst). The commits after it change documents and records only.

Release runs
------------

In a fresh clone of commit c786b90 with an empty build folder, ``make final views supply_deck`` and ``make
LEVEL=color_corrector_seg16 final views supply_deck`` built both levels from synthesis, side by side at 8 threads each,
in about ten minutes. Every stage printed route-13's and seg16-10's figures (runs/route-13.rst): on the base the spare
swap swapped 952 cells and moved 1,035 by 2.11 um at most, the ECO read a worst hold of 12.2 ps, and the drop stage
1.72% and 1.60% at the landings; on the derivative 12.3 ps and 1.47% and 1.54%. The final DEFs have SHA-256
36d77428... (base) and df75099f... (derivative), the GDS files 0adaf520... and 45fe6663....

Then ``signoff run signoff/color_corrector.toml --release -j 8`` and ``signoff run
signoff/color_corrector_seg16.toml --release -j 8`` ran once each, one after the other, with two DRC draws of the
derivative beside them. Both exited with status 0. The verdicts, as printed, with the notes that qualify them::

    release-5, base, 29 minutes:
    PASS  lock, size, bench (14 of 14), structure, design, placement, grid, crossings, coverage, equiv, macros, lvs
    PASS  electrical, parasitics, slack (36 of 36), corners, power, exceptions, clocks, sdc, constrained
    PASS  gatesim (20 of 20), ir, rtl, routing, mutants, drc, goals (4 of 4), record (19 of 19)
            pass drop/VDD: 0.45514 % (at most 2), 3.19 mV at u_lane1.u_lut.g_bank[4].u_bank.u_ram (255.518, 43.008)
            pass drop/VSS: 0.46971 % (at most 2), 3.29 mV at u_lane1.u_lut.g_bank[4].u_bank.u_ram (255.518, 43.008)
            note: static, with ideal supplies: VDD at the 3717 points of power.sources; VSS at the 3240 points of
            power.sources
            note: not a full proof: 2659 of 60188 compare points rest on 20000 random cycles
            note: the deck ran on 157 of the die's 782 windows; --seed draws others
            note: 165217 markers lie in 13 rules that stock blocks break too, and are not judged
    SIGNOFF PASS color_corrector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    release-6, derivative, 37 minutes:
    PASS  lock, design, size, bench (16 of 16), structure, coverage, placement, grid, crossings, equiv, macros, lvs
    PASS  parasitics, electrical, slack (36 of 36), corners, power, gatesim (24 of 24), exceptions, clocks, sdc
    PASS  constrained, rtl, ir, mutants, drc, routing, goals (4 of 4), record (19 of 19)
            pass drop/VDD: 0.47214 % (at most 2), 3.31 mV at u_core.u_lane0.u_lut.g_bank[6].u_bank.u_ram (322.262,
            197.304)
            pass drop/VSS: 0.46957 % (at most 2), 3.29 mV at u_core.u_lane1.u_lut.g_bank[4].u_bank.u_ram (277.064,
            43.008)
            note: static, with ideal supplies: VDD at the 3906 points of power.sources; VSS at the 3969 points of
            power.sources
            note: not a full proof: 2712 of 79232 compare points rest on 20000 random cycles
            note: the deck ran on 180 of the die's 900 windows; --seed draws others
            note: 199116 markers lie in 13 rules that stock blocks break too, and are not judged
    SIGNOFF PASS color_corrector_seg16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of runs/signoff.csv held on both levels (``record``, 19 of 19), and the runs printed signoff-12's and
signoff-13's figures: setup +39.4 and +37.6 ps at SS, hold +11.0 and +12.8 ps at FF, 101.1 and 98.5 mW over the
workload. Mutants: 30 of 30 and 20 of 20 caught on each level; the draws set aside 29 (base) and 5 and 107
(derivative, all and control) mutants that change only a RAM's idle pins, unused reads or word order, or scan mode, and
drew others in their place. Coverage is 99.6% of lines and 99.7% of branches on both; the uncovered lines are
rtl/commit_core.sv lines 110 to 112. The other notes are those of release 1.2 (runs/release-1.2.rst): the macro's
figures are estimates, one set of RC rules serves SS and FF, and activity comes from a run without cell delays.

Own checks
----------

In the same clone, ``make own-checks`` and ``make LEVEL=color_corrector_seg16 own-checks`` ran on the release layouts
after the release runs, whose timing report the ``signoff`` stage of the slack comparisons reads. Base::

    scan_chains: PASS 19262 scan flops on 16 chains of their domains, 272 unused spare flops left out
    scan_flush: PASS 16 of 16 chains flushed with 256 bits, 1050 to 1255 flops, 16 macros held off, on build/flow/final.v
    reset_x: PASS 6 of 6 runs with every control output known after each reset (RTL and build/flow/final.v)
    clock_insertion: PASS latest clk arrival 271.5 ps at u_lane0.u_lut.result[46]$_DFF_P_/CLK, limit 350 ps, mean
        257.7 ps over 15060 flops and 16 macros (272 spare flops left out), at SS with the late derate, extracted, 199
        buffers and inverters ahead of the clock gates
    utilization: PASS 53.9% (cells 17771, taps 290, macros 22472 um2 over a core of 335.718 x 223.830 um, frozen
        335.718 x 223.830), target 53% +- 2, aspect 1.500 against 1.50
    vt_mix: PASS SLVT 21.5% of instances (27513 of 127863), limit 28%, 221403 taps, fill and decap cells left out
    cell_list: PASS no instance off the production cell list and only clock cells, clock gates and clock pins on the
        clock trees (clk 1155 nets and 15076 sinks, ring_clk 433 nets and 4202 sinks traced, 349266 instances)
    rc_correlation: PASS wire capacitance -0.1% (estimate 162.3 pF, extracted 162.4 pF, limit 5%), slack -14.8 ps at
        worst over 200 endpoints, 0 beyond 20 ps (worst at u_lane0.u_matrix.g_output[1].low[17]$_DFF_P_/D)
    stage_margins: PASS most optimistic -0.4 ps at place (u_lane0.u_gamma.u_eval_r.curve_high_3[18]$_DFF_P_/D), limit
        20 ps over 200 endpoints
    route_equivalence: PASS build/flow/final.v without its unused spare cells proved equal to the RTL with scan_en at 0
    own checks: all 10 passed

Derivative::

    scan_chains: PASS 25610 scan flops on 16 chains of their domains, 294 unused spare flops left out
    scan_flush: PASS 16 of 16 chains flushed with 256 bits, 1474 to 1659 flops, 16 macros held off, on
        build/seg16/flow/final.v
    reset_x: PASS 6 of 6 runs with every control output known after each reset (RTL and build/seg16/flow/final.v)
    clock_insertion: PASS latest clk arrival 287.5 ps at u_core.u_lane1.u_lut.valid_stage[6]$_DFF_P_/CLK, limit 350
        ps, mean 266.6 ps over 18240 flops and 16 macros (294 spare flops left out), at SS with the late derate,
        extracted, 321 buffers and inverters ahead of the clock gates
    utilization: PASS 53.0% (cells 22314, taps 316, macros 22472 um2 over a core of 357.264 x 238.140 um, frozen
        357.264 x 238.140), target 53% +- 2, aspect 1.500 against 1.50
    vt_mix: PASS SLVT 17.9% of instances (28584 of 159386), limit 28%, 263582 taps, fill and decap cells left out
    cell_list: PASS no instance off the production cell list and only clock cells, clock gates and clock pins on the
        clock trees (clk 1669 nets and 18256 sinks, ring_clk 1489 nets and 7370 sinks traced, 422968 instances)
    rc_correlation: PASS wire capacitance -1.2% (estimate 215.4 pF, extracted 218.1 pF, limit 5%), slack -13.9 ps at
        worst over 200 endpoints, 0 beyond 20 ps (worst at u_core.u_lane1.u_key.across[13]$_DFF_P_/D)
    stage_margins: PASS most optimistic +2.6 ps at place (u_core.u_lane1.u_matrix.g_output[0].high[21]$_DFF_P_/D),
        limit 20 ps over 200 endpoints
    route_equivalence: PASS build/seg16/flow/final.v without its unused spare cells proved equal to the RTL with
        scan_en at 0
    own checks: all 10 passed

These are the figures read off signoff-12 and signoff-13 (runs/signoff-12.rst).

Hand-off
--------

``make handoff`` and ``make LEVEL=color_corrector_seg16 handoff`` then ran in the same clone, each with the landing
currents at the workload taken from its release run's drop analysis. Both wrote MANIFESTs naming commit c786b90 with a
clean work tree, and passed the same view checks as release 1.2 and the supply deck check::

    base:
    handoff sdc func: read back alone, 514 port and clock slacks as written
    handoff sdc shift: read back alone, 514 port and clock slacks as written
    landing currents: VDD total 144.417 mA against 144.286 mA from the analysis' power, +0.09%
    landing currents: VSS total -144.418 mA against -144.286 mA from the analysis' power, -0.09%
    view_lef: PASS color_corrector is 337.878 x 225.990 um as the routed die, and its 257 pins match the DEF in name,
        direction and use: 255 signal pins lie on the die edge within their DEF boxes, and 119 supply shapes within theirs
    view_liberty: PASS 1410 port slacks at SS, TT, FF within 2 ps of flat timing, largest -0.98 ps (vid_in_tuser max
        at SS); left out: rst_n (its maximum delay ignores clock latency, which the model's arc counts)
    supply_deck: PASS VDD deck build/flow/supply_VDD.sp titled '* Netlist for VDD on default': 1757489 resistors,
        248183 sinks drawing 377.455 mA against 377.143 mA (+0.08%), 11092 voltage sources at 0.7 V on all 3717 points
        of 413 landings
    supply_deck: PASS VSS deck build/flow/supply_VSS.sp titled '* Netlist for VSS on default': 1760022 resistors,
        249287 sinks drawing 377.449 mA against 377.143 mA (+0.08%), 10200 voltage sources at 0.0 V on all 3240 points
        of 360 landings

    derivative:
    handoff sdc func: read back alone, 514 port and clock slacks as written
    handoff sdc shift: read back alone, 514 port and clock slacks as written
    landing currents: VDD total 140.718 mA against 140.714 mA from the analysis' power, +0.00%
    landing currents: VSS total -140.718 mA against -140.714 mA from the analysis' power, -0.00%
    view_lef: PASS color_corrector_seg16 is 359.424 x 240.300 um as the routed die, and its 257 pins match the DEF in
        name, direction and use: 255 signal pins lie on the die edge within their DEF boxes, and 125 supply shapes within
        theirs
    view_liberty: PASS 1410 port slacks at SS, TT, FF within 2 ps of flat timing, largest -1.02 ps (scan_out[7] max
        at SS); left out: rst_n (its maximum delay ignores clock latency, which the model's arc counts)
    supply_deck: PASS VDD deck build/seg16/flow/supply_VDD.sp titled '* Netlist for VDD on default': 2084335 resistors,
        279706 sinks drawing 385.148 mA against 385.714 mA (-0.15%), 11656 voltage sources at 0.7 V on all 3906 points
        of 434 landings
    supply_deck: PASS VSS deck build/seg16/flow/supply_VSS.sp titled '* Netlist for VSS on default': 2090073 resistors,
        280810 sinks drawing 385.142 mA against 385.714 mA (-0.15%), 12348 voltage sources at 0.0 V on all 3969 points
        of 441 landings

The landing currents at the workload add up to each rail's total from the analysis' power within 0.1% on both levels;
the largest landing carries 1.150 mA (VDD) and 1.416 mA (VSS) on the base and 1.466 mA and 1.413 mA on the derivative.
Each folder holds the GDS, LEF, netlist, both modes' SDC, Liberty and SPEF at SS, TT and FF, the spare list (2,720 and
2,940 cells), the technology settings, the correlation records, and in supply/ the landing table, the landing
currents at the workload and at the flow's default activity per rail, and each rail's network as a gzipped SPICE deck.

Bad inputs of the own checks
----------------------------

``make own-check-faults`` then ran on each level in the same clone. On the base all 28 bad and good inputs gave the
result they must and make exited 0; those of the spare rule, the cell list and the supply deck, as printed::

    eco_unclocked_insertion: FAIL as it must, clock_insertion: FAIL 19278 clock pins are clocked, of 19279 flops and
        macros (271 spare flops left out)
    eco_unclocked_scan: FAIL as it must, scan_chains: FAIL 1 failures, the first: 1 of 19263 scan flops on no chain
    eco_unchained_insertion: PASS as it must, clock_insertion: PASS latest clk arrival 282.2 ps at
        u_lane1.u_key.valid_stage[7]$_DFF_P_/CLK, limit 350 ps, mean 265.7 ps over 15061 flops and 16 macros (271 spare
        flops left out), at SS with the late derate, estimated from placement, the design is not routed, 199 buffers
        and inverters ahead of the clock gates
    eco_unchained_scan: FAIL as it must, scan_chains: FAIL 1 failures, the first: 1 of 19263 scan flops on no chain
    eco_spliced_insertion: PASS as it must, clock_insertion: PASS latest clk arrival 282.2 ps (as above)
    eco_spliced_scan: PASS as it must, scan_chains: PASS 19263 scan flops on 16 chains of their domains, 271 unused
        spare flops left out
    xp33_spare: FAIL as it must, cell_list: FAIL 1 instance of masters off the list and 0 loads on the clock trees that
        the list does not allow, by master: NAND3xp33_ASAP7_75t_L 1
    x2_below_gate: FAIL as it must, cell_list: FAIL 0 instances of masters off the list and 1 load on the clock trees
        that the list does not allow, by master: BUFx2_ASAP7_75t_L 1
    spare_on_clock: FAIL as it must, cell_list: FAIL 0 instances of masters off the list and 1 load on the clock trees
        that the list does not allow, by master: NAND2xp5_ASAP7_75t_L 1
    unfed_point: FAIL as it must, supply_deck: FAIL 1 problem in the VDD deck build/checks/faults/unfed_point.sp,
        first: 1 of 3717 landing points have no voltage source, the first at (4.703, 2.589) um
    scaled_sinks: FAIL as it must, supply_deck: FAIL 1 problem in the VSS deck build/checks/faults/scaled_sinks.sp,
        first: the sinks draw 384.998 mA, 377.143 mA expected within 1%

The ECO steps' insertion figures are estimated from placement: the ECO copy takes every signal wire off, since the
extraction refuses a net whose metal no longer reaches its pins, and the check says so in its line. The other 17 lines (scan flush, reset, insertion, utilization, Vt mix, RC
and stage comparisons, route equivalence and the LEF and Liberty views) read as in release 1.2 (runs/release-1.2.rst).

On the derivative all 28 gave the result they must too, and make exited 0. The ECO steps took a spare flop of a
``clk`` island (293 spare flops left out afterwards): unclocked, both checks fail (25,626 of 25,627 clock pins
clocked; 1 of 25,611 scan flops on no chain); clocked from a ``clk`` leaf, the insertion check passes (latest 299.4
ps, estimated from placement) and the scan check fails; spliced into a ``clk`` chain, both pass (25,611 scan flops on
16 chains). ``xp33_spare``, ``x2_below_gate`` and ``spare_on_clock`` fail the cell list on NAND3xp33, BUFx2 and
NAND2xp5, ``unfed_point`` fails the VDD deck on 1 of its 3,906 landing points and ``scaled_sinks`` the VSS deck at
392.846 mA against 385.714 mA.

DRC draws
---------

The further DRC draws of both levels' release GDS are in runs/drc-coverage.rst, section Release 1.2.1.
