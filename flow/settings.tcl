# FLOORPLAN
# The outline is frozen (doc/plan.rst, section Floorplan): a 3:2 core of 6,217 sites by 829 rows,
# 335.718 x 223.830 um, sized from the area that run route-4 measured at 53% utilization. The
# target and the aspect stay as the figures that the checks hold the layout to.
set target_utilization 0.53
set aspect_ratio 1.5
set core_sites 6217
set core_rows 829
set core_margin 1.08
set lattice_width 180.0
set macro_channel 11.0
set macro_halo 2.0
set tap_distance 25

# PINS
set pin_hor_layer M4
set pin_ver_layer M5
set clock_pin_x 145.0
# Every signal pin from the level's pin plan, flow/pins_<top module>.tsv
set apply_pin_plan 1

# CLOCK TREE
# The macros need about 50 ps of hold on their inputs, so their clock pins hang on the tree
# ahead of the registers that drive those inputs.
set macro_clock_lead 40                       ;# ps
set macro_clock_buffer BUFx8_ASAP7_75t_SL
set macro_clock_delay 30                      ;# ps, first estimate of the buffer and its wires
set macro_clock_reach 80                      ;# um from the macro's buffer to the tree net
set macro_clock_wire 0.2                      ;# ps per um from the tree net to the buffer
set macro_clock_rounds 4
# The tree builder hangs each clock gate above the subtree that it drives, so the gate's clock
# pin leads its registers. Until the tree is built the gates' clock pins are timed this far
# early, and 0 leaves them ideal with the registers.
set clock_gate_lead 0                         ;# ps

# ROUTING
set signal_layers M2-M7
set clock_layers M5-M7
set route_adjustment 0.25                     ;# share of tracks kept from global routing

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
# At 0, the clock tree stage's setup repair works towards its margin and may size every cell at
# once; at 1 it changes only the cells of failing paths and leaves the margin to global routing.
set cts_setup_failing_only 0
# At 0, the global-route stage's setup repair sizes every cell for slack and area, and gives
# slack back on paths that met; at 1 it changes only the cells of failing paths.
set grt_setup_failing_only 0

# SCAN
set scan_chains 16

# SPARE CELLS
# Islands for metal-only changes, placed after the chains are stitched. The flops are plain
# flops and stay off the chains.
set spare_pitch 21.0                          ;# um between islands
set spare_margin 1.0                          ;# um kept from the ends of a row span
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_island {
  dff0 DFFHQNx1_ASAP7_75t_L
  dff1 DFFHQNx1_ASAP7_75t_L
  icg ICGx1_ASAP7_75t_L
  inv1a INVx1_ASAP7_75t_L
  inv1b INVx1_ASAP7_75t_L
  inv3a INVx3_ASAP7_75t_L
  inv3b INVx3_ASAP7_75t_L
  buf2a BUFx2_ASAP7_75t_L
  buf2b BUFx2_ASAP7_75t_L
  buf4a BUFx4_ASAP7_75t_L
  buf4b BUFx4_ASAP7_75t_L
  nand2 NAND2xp5_ASAP7_75t_L
  nand3 NAND3xp33_ASAP7_75t_L
  nor2 NOR2xp33_ASAP7_75t_L
  nor3 NOR3xp33_ASAP7_75t_L
  aoi21 AOI21xp5_ASAP7_75t_L
  oai21 OAI21xp5_ASAP7_75t_L
  xor2 XOR2xp5_ASAP7_75t_L
}
# The islands' masters on the routed layout: the production list holds no xp33 gate, a clock
# change needs an inverter of x4 or more, and a scan flop can join a chain by metal alone.
set spare_swap {
  NAND3xp33_ASAP7_75t_L NAND3x1_ASAP7_75t_L
  NOR2xp33_ASAP7_75t_L NOR2xp67_ASAP7_75t_L
  NOR3xp33_ASAP7_75t_L NOR3x1_ASAP7_75t_L
  INVx3_ASAP7_75t_L INVx4_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
}

# POWER GRID
set rail_pitch 0.54
set strap_width 0.12                          ;# M5
set strap_spacing 0.072
set mesh_width 1.6                            ;# M8 and M9
set mesh_spacing 1.2
set mesh_row_pitch 5.6                        ;# M8
set mesh_sets_per_pair 8                      ;# M9 VDD and VSS sets over each macro pair period
set strap_sets_per_pair 30                    ;# M5 sets over each macro pair period
set mesh_row_offset 2.0
set macro_strap_width 0.12
set macro_strap_pitch 4.0
# A via pitch of 0.114 um keeps the cuts between M5 and M9 at the spacing that the deck asks on
# V6 and V8, which pdngen's default arrays break.
set supply_cut_pitch 0.114
# An M6 pad may be at most 0.64 um tall (rule M6.W.2), so the stacks from the M5 straps to the
# 1.6 um M8 straps keep five rows of cuts (0.51 um of M6), not the fourteen that fill the crossing.
set supply_stack_rows 5
# Inputs that enter a reset synchronizer's first stage
set asynchronous_inputs {rst_n ring_rst_n}
