# SETTINGS OF THE 16-SEGMENT DERIVATIVE
# Sourced after flow/settings.tcl for make LEVEL=color_corrector_seg16. Only what differs from the
# base is set here.

# FLOORPLAN
# First estimate, before the derivative's first routed layout fixes its outline.
set core_sites 6526
set core_rows 870

# POWER GRID
# Twice the M9 sets of the base (doc/plan.rst, section Derivative: power grid).
set mesh_sets_per_pair 8

# REPAIR
# The global-route stage changes only the cells of failing paths, so it gives back no slack
# for area, and the placement and clock tree margins are smaller (tech/stage_margins_seg16.tsv).
set grt_setup_failing_only 1
