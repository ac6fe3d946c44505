Release 1.3
===========

Release 1.3 is commit 4af3f90, the metal-only change eco1 of both levels of release 1.2.1, on the changed layouts
eco1-route-13 (base) and eco1-seg16-10 (derivative) (runs/eco1.rst). It is the last commit that changes a build
input: it adds the figures of signoff-14 and signoff-16 to runs/signoff.csv, which the sign-off command's ``record``
check reads, and changes nothing else against dd12b21, on which signoff-16 ran (runs/signoff-14.rst). The commits
after it change documents and records only.

Release runs
------------

The release runs ran in the clone in which signoff-14 and signoff-16 had built both levels from an empty build
folder, brought to 4af3f90, whose build inputs are those of dd12b21. Before them, the base had been built again from
its floorplan on that clone, because a call of ``make`` with another thread count changed the commands that the
stages hash, and the derivative likewise before release-8. The router's thread count is pinned in flow/common.tcl,
so each rebuilt final DEF passed the start check against release 1.2.1's SHA-256, and the changed DEFs were those of
the sign-off runs (base 96062ad5...).

The base's first ``signoff run signoff/color_corrector_eco1.toml --release -j 6``, beside CI and three DRC draws, was
stopped by the kernel for lack of memory ten minutes in, after its equiv check, and gave no verdict. It then ran again
to its end with ``-j 4`` (release-7), beside ``signoff run signoff/color_corrector_seg16_eco1.toml --release -j 6``
(release-8), which ran once. The verdicts, as printed::

    release-7, base:
    PASS:   lock, size, placement, structure, grid, design, equiv, frozen, coverage, crossings, lvs, electrical,
            parasitics, slack, corners, bench, macros, exceptions, clocks, constrained, sdc, power, rtl, ir,
            routing, gatesim, mutants, drc, goals, faults, record
    PASS record 19 of 19 items passed, 0 s
            note: not a full proof: 2667 of 60188 compare points rest on 20000 random cycles
            (u_lane0.u_gamma.u_eval_b.curve_high_3[10], u_lane0.u_gamma.u_eval_b.curve_high_3[11],
            u_lane0.u_gamma.u_eval_b.curve_high_3[12] and 2664 more)
            note: the deck ran on 157 of the die's 782 windows; --seed draws others
            note: 165228 markers lie in 13 rules that stock blocks break too, and are not judged
    SIGNOFF PASS color_corrector_eco1: 31 passed; not applicable: antenna, rebuilt, levels

    release-8, derivative:
    PASS:   lock, size, placement, structure, bench, grid, design, macros, equiv, coverage, crossings, frozen,
            electrical, parasitics, slack, corners, lvs, power, exceptions, clocks, constrained, sdc, gatesim,
            ir, rtl, routing, mutants, drc, goals, faults, record
    PASS record 19 of 19 items passed, 0 s
            note: not a full proof: 2712 of 79232 compare points rest on 20000 random cycles
            (u_core.u_lane0.u_gamma.u_eval_b.curve_high_3[10], u_core.u_lane0.u_gamma.u_eval_b.curve_high_3[11],
            u_core.u_lane0.u_gamma.u_eval_b.curve_high_3[12] and 2709 more)
            note: the deck ran on 180 of the die's 900 windows; --seed draws others
            note: 199147 markers lie in 13 rules that stock blocks break too, and are not judged
    SIGNOFF PASS color_corrector_seg16_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Hand-off
--------

``make eco1-handoff`` and ``make LEVEL=color_corrector_seg16 eco1-handoff`` built each level's folder from the changed
database and the change's sign-off run, with the spare list without the used spares (2,713 and 2,932 cells), the
patch table and the mask layers, and ran the view and supply deck checks::

    base:
    view_lef: PASS color_corrector is 337.878 x 225.990 um as the routed die, and its 257 pins match the DEF in
      name, direction and use: 255 signal pins lie on the die edge within their DEF boxes, and 119 supply shapes
      within theirs
    view_liberty: PASS 1410 port slacks at SS, TT, FF within 2 ps of flat timing, largest -0.97 ps (vid_in_tuser
      max at SS); left out: rst_n (its maximum delay ignores clock latency, which the model's arc counts)
    supply_deck: PASS VSS deck build/eco1/flow/supply_VSS.sp titled '* Netlist for VSS on default': 1760022
      resistors, 249287 sinks drawing 377.452 mA against 377.143 mA (+0.08%), 10200 voltage sources at 0.0 V on all
      3240 points of 360 landings
    derivative:
    view_lef: PASS color_corrector_seg16 is 359.424 x 240.300 um as the routed die, and its 257 pins match the DEF
      in name, direction and use: 255 signal pins lie on the die edge within their DEF boxes, and 125 supply shapes
      within theirs
    view_liberty: PASS 1410 port slacks at SS, TT, FF within 2 ps of flat timing, largest -1.03 ps (scan_out[7]
      max at SS); left out: rst_n (its maximum delay ignores clock latency, which the model's arc counts)
    supply_deck: PASS VSS deck build/seg16/eco1/flow/supply_VSS.sp titled '* Netlist for VSS on default': 2090073
      resistors, 280810 sinks drawing 385.143 mA against 385.714 mA (-0.15%), 12348 voltage sources at 0.0 V on all
      3969 points of 441 landings
