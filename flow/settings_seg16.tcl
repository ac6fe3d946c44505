# SETTINGS OF THE 16-SEGMENT DERIVATIVE
# Sourced after flow/settings.tcl for make LEVEL=color_corrector_seg16. Only what differs from the
# base is set here.

# FLOORPLAN
# The outline is fixed from the area that the first routed layout, run seg16-1, measured:
# standard cells 22,321 um2, taps 303 um2 and macros 22,472 um2, 45,096 um2 in all. At 53% that
# is a core of 85,087 um2, 357.25 x 238.17 um as 3:2, on the kit's grid 6,616 sites by 882 rows,
# 357.264 x 238.140 um (doc/plan.rst, section Derivative: 16 segments).
set core_sites 6616
set core_rows 882

# CLOCK TREE
# The mean lead of seg16-4's clock gates over the mean register arrival, at SS with the derates and
# extracted wires: 88.7 ps over 187 gates, one of them on ring_clk, and 88.2 ps over the 186 clk
# gates alone (runs/clock-gate-trace.rst).
set clock_gate_lead 89                        ;# ps

# REPAIR
# On the derivative's layout seg16-11 the tree stage's repair kept a pass that sized every cell at
# once, cut the worst slack from 53.7 to 25.6 ps and moved 14,600 cells to SLVT, above the SLVT
# limit. Only failing paths are repaired there, and global routing's repair closes the margin
# (runs/route-14.rst).
set cts_setup_failing_only 1
