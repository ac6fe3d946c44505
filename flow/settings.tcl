# FLOORPLAN
set target_utilization 0.53
set aspect_ratio 1.5
set core_margin 1.08
set lattice_width 180.0
set macro_channel 11.0
set macro_halo 2.0
set tap_distance 25

# PINS
set pin_hor_layer M4
set pin_ver_layer M5
set clock_pin_x 145.0

# ROUTING
set signal_layers M2-M7
set clock_layers M5-M7

# LAYOUT GROWTH
# Repair, the clock tree and hold buffers add to the synthesized cells. The scan swap is
# counted exactly from the masters.
set repair_growth 1.15

# PLACEMENT
set place_density 0.62

# REPAIR
set repair_slew_margin 20                     ;# percent of each limit
set repair_cap_margin 20
set repair_max_utilization 60                 ;# percent of the core
set slvt_limit 0.28                           ;# SLVT instances over all instances

# SCAN
set scan_chains 16

# POWER GRID
set rail_pitch 0.54
set mesh_width 1.6
set macro_strap_width 0.12
set macro_strap_pitch 4.0
set macro_mesh_pitch 10.8
# A via pitch of 0.114 um keeps every cut of the stacks at the spacing that the deck asks on
# V6 and V8, which pdngen's default arrays break.
set supply_cut_pitch 0.114
# Inputs that enter a reset synchronizer's first stage
set asynchronous_inputs {rst_n ring_rst_n}
