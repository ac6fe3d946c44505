Sign-off run on the layout with registered acknowledges
=======================================================

Run signoff-2 is the whole ``signoff run`` (4 cores, both modes) on the layout of run route-4 (commit 25f7cd7), from a
second checkout of that commit, where there is no locked folder beside the project, so the lock check was not applicable
there (it passes in CI and passed in signoff-1). What it had judged when these records were written, 70 minutes in::

    PASS  size, structure, design, placement, grid, macros
    PASS  crossings    5 of 5 items passed
    PASS  equiv, bench, coverage, lvs, electrical, parasitics
    PASS  slack        36 of 36 items passed
    PASS  corners, power, clocks, sdc, constrained, exceptions
    PASS  ir           2 of 2 items passed
    PASS  routing, gatesim (16 of 16)
    FAIL  rtl          5 of 6 items passed
          fail registers: 94 of 19258 registers' next states differ from the RTL: u_lane0.u_lut.enable_carry[0],
          u_lane1.u_lut.enable_carry[0], u_lane0.u_lut.g_carry[1].enable_held, u_lane0.u_lut.result[10], ...
          note: 2 registers of the RTL have no partner: u_lane1.u_lut.enable_carry[6], u_lane0.u_lut.enable_carry[6]
          note: 2 registers of the final netlist have no partner: u_lane0.u_lut.g_carry[6].enable_held,
          u_lane1.u_lut.g_carry[6].enable_held
    PASS  mutants      2 of 2 items passed
          survivor 28 (all): rtl/commit_ring.sv:102, survivor 91 (control): rtl/commit_ring.sv:50
    FAIL  drc          3 of 4 items passed
          fail rule/M6.W.2: 2423 of 'Max. vertical width of M6 : 640nm' at (140.29, 109.48), (142.55, 109.48),
          (144.80, 109.48) and 2420 more; stock blocks have none
          note: the deck ran on 157 of the die's 782 windows
          note: 159449 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  goals        3 of 3 items passed
    SIGNOFF FAIL color_corrector (not signed off): 25 passed; failed: rtl, drc

The RTL check compares the final netlist with the RTL register by register. In the interpolator the carried lattice
enable is the register ``enable_held`` of each ``g_carry`` block, and the RTL also names it ``enable_carry[k]`` through
an assignment. The check paired neither copy of stage 6, so the 90 result registers that it selects, and the carry
registers around it, show as different. The equivalence checker proves the same routed netlist equal to the RTL
(route-4, ``route_equivalence``), and sign-off's own equivalence of the final netlist with the synthesized one passed.
The interpolators are now listed under ``[[retimed]]``, which has not been run yet, and the check stands in
signoff/pending.

The crossing check passes with the registered acknowledges and the two new qualified entries. Worst slack in sign-off,
with extracted parasitics and 5% OCV:

====== ======= ============== ============
Mode   Corner  Setup (ps)     Hold (ps)
====== ======= ============== ============
func   SS      +36.2          +22.1
func   TT      +205.7         +13.5
func   FF      +261.5         +3.5
shift  SS      +440.4         +22.1
shift  TT      +588.1         +13.5
shift  FF      +674.0         +3.5
====== ======= ============== ============

Sign-off's static IR drop, with the grid fed over all its M9 straps and each macro at 2.0 mW, is 0.44% on VDD and 0.43%
on VSS. The flow's own analysis of route-2 gave 1.25% and 1.09%. Neither uses the bump positions of the chip, which the
block does not know.

The DRC markers of M6.W.2 lie at the 2.26 um pitch of the M5 straps of the power grid. Where an M5 strap meets a 1.6 um
M8 strap, the via stack leaves an M6 pad as tall as the M8 strap, and the rule allows 640 nm. The grid's via stacks
between M5 and M8 need a cut array that keeps the M6 and M7 pads within the rule, or narrower M8 straps at those
crossings. The other 159,449 markers lie in 12 rules that stock blocks break too. The run wrote its 17 figures to
runs/signoff.csv (setup slack 0.036 ns, hold slack 0.0035 ns, 104,123 synthesized cells, core 76,059 um2, power
100.6 mW).
