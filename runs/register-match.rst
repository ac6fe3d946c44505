Register match of the interpolator's carried lattice enable
===========================================================

The sign-off's rtl check pairs the registers of the final netlist with those of the RTL by name where both designs have
the name. Its RTL reader flattened the unpacked array ``logic enable_carry [STAGES-1]`` with element 0 as bit 6, as a
Yosys read of lut_interp.sv with the reader's commands from the check's folder (rtl/read_slang-written) showed. Its
``enable_carry[6]`` was therefore the first copy (the one loaded from ``lattice_enable``), and its ``enable_carry[0]``
was another name of ``g_carry[6].enable_held``. Synthesis names the first copy ``enable_carry[0]`` and keeps
``g_carry[k].enable_held`` for the others. The check took the netlist's ``enable_carry[0]`` for the RTL's stage-6 copy
and found no partner for ``g_carry[6].enable_held``, so the result registers that the stage-6 copy selects showed as
different. This is the miss of signoff-2, and the reason why both levels listed the whole interpolator of each lane
under ``[[retimed]]``.

The change, made first on ff0ba9d alone (ff0ba9d+ below) and taken into main by commit f9fb76d, makes the enable
a packed vector. Each stage writes its own bit, so every copy is named
``enable_carry[k]`` in the RTL and in the netlist. The base's synthesized netlist of that commit equals the one of
ff0ba9d line for line once ``g_carry[k].enable_held`` is read as ``enable_carry[k]`` (104,265 cells, 19,262 registers in
both). The carried enables alone were enough of an entry for the check to pass (rtl_narrow), and with one name no entry
is needed, so commit f9fb76d removes the entry from signoff/color_corrector.toml and signoff/color_corrector_seg16.toml.

Runs
----

Every run is ``signoff run CONFIG --only rtl --out build/signoff/RUN``. The RTL and the layout of each run are
those of the commit named. The layouts are scratch builds of ``make final views`` (base) and
``make LEVEL=color_corrector_seg16 final`` (derivative) from an empty build folder, judged by this check alone.
rtl_old_noentry reads ff0ba9d's lut_interp.sv through a scratch copy of the configuration and design file with the
entry taken out, and it reads that commit's layout.

================ ======== =========================================== ======= ================ ===============
Run              Commit   Entry                                       Verdict Registers proved On random runs
================ ======== =========================================== ======= ================ ===============
rtl_wide         ff0ba9d  ``u_lane0.u_lut.*`` and ``u_lane1.u_lut.*`` PASS    16,619 of 19,285 2,666 of 60,188
rtl_narrow       ff0ba9d  the carried enables alone                   PASS    16,594 of 19,262 2,668 of 60,119
rtl_old_noentry  ff0ba9d  none                                        FAIL    92 differ        not run
rtl_single       ff0ba9d+ none                                        PASS    16,596 of 19,262 2,666 of 60,119
rtl_seg16_single ff0ba9d+ none (derivative)                           PASS    22,899 of 25,610 2,711 of 79,163
================ ======== =========================================== ======= ================ ===============

The entry of rtl_narrow listed ``enable_carry`` and ``g_carry[*].enable_held`` of each lane. Each passing run's random
part gave 0 differences in 64 runs of 20,000 cycles. The derivative's run before the change is release-8 (release
1.3, with the wide entry), at 2,712 of 79,232 points on random runs.

The bad input, rtl_old_noentry, printed::

    FAIL  rtl          5 of 6 items passed, 1047 s
            fail registers: 92 of 19262 registers' next states differ from the RTL: u_lane0.u_lut.enable_carry[0],
            u_lane1.u_lut.enable_carry[0], u_lane0.u_lut.result[10], u_lane0.u_lut.result[11],
            u_lane0.u_lut.result[12] and 87 more
            note: 2 registers of the final netlist have no partner: u_lane0.u_lut.g_carry[6].enable_held,
            u_lane1.u_lut.g_carry[6].enable_held

rtl_single printed::

    PASS  rtl          7 of 7 items passed, 1416 s
            note: not a full proof: 2666 of 60119 compare points rest on 20000 random cycles
            (u_lane0.u_gamma.u_eval_b.curve_high_3[10], u_lane0.u_gamma.u_eval_b.curve_high_3[11],
            u_lane0.u_gamma.u_eval_b.curve_high_3[12] and 2663 more)

The points on random runs hardly move. Every point in points.txt of rtl_single and rtl_seg16_single is an undecided
register. In the interpolators they are ``partial_5``, ``partial_6`` and ``result``, 159 bits a lane, the same set as
in rtl_narrow. The report of rtl_wide counts all but 234 of the interpolators' registers as proved and puts the lane's
``lut_pixel`` on random runs in place of ``result``. It counts 23 registers and 69 points more than the other runs and
does not say why.

Not checked
-----------

- No whole sign-off ran on these scratch layouts. Release 1.4's layouts carry the change, and signoff-17 and
  signoff-20 passed on the base and signoff-19 on the derivative with every check, the rtl check and the mutants among
  them (runs/signoff-17.rst, runs/signoff-19.rst). The derivative's rtl check left 2,694 of 79,202 points on random
  cycles.
- The bench on ff0ba9d+ was given ``+cases=tests/cases/``, because at ff0ba9d its default folder was still the change
  eco1's copy; commit 362cae5 points it at tests/cases/ again.
- The derivative ran neither with the wide entry nor without an entry on its older RTL.
