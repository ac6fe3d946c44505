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
    running: drc (86 of 157 windows done), mutants; then goals, faults, record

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

The DRC windows finished so far report via-enclosure classes (``V5.M6.AUX.2``, ``V4.M5.AUX.2``, ``V7.M8.AUX.2``,
``V2.M3.AUX.2``) and spacing and width classes (``M4.S.5``, ``M5.S.5``, ``M6.W.2``), about 1,500 to 1,900 items a
window. Whether sign-off counts them as classes beyond a stock block's is decided only when the check ends. Without a
verdict the run recorded nothing in runs/signoff.csv.
