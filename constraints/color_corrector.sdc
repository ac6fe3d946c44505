if {![info exists sdc_mode]} { set sdc_mode func }

# CLOCKS
if {$sdc_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 941
}
set ring_period 10000

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# scan_en is held only in the sign-off modes. The flow leaves it free, so that scan shift paths
# and registers behind clock gates are timed and get hold repair.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]                     ;# fF, with times in ps

# LIMITS
# Liberty limits only cell pins, so the ports get the kit's own slew limit. The fanout limit
# serves repair in the flow alone, because the clock tree's leaves may carry more.
set_max_transition 320 [current_design]
if {$sdc_mode eq "flow"} {
  set_max_fanout 24 [current_design]
}

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

# VIDEO IN AND OUT
set video_inputs [get_ports {vid_in_tvalid vid_in_tuser vid_in_tlast vid_in_tdata[*]}]
set video_outputs [get_ports {vid_out_tvalid vid_out_tuser vid_out_tlast vid_out_tdata[*]}]
if {$sdc_mode eq "shift"} {
  # The tester does not use the video ports in shift. They are bounded to one core period like
  # an asynchronous port, so every path stays timed.
  set_max_delay 941 -from $video_inputs
  set_max_delay 941 -to $video_outputs
  set_false_path -hold -from $video_inputs
  set_false_path -hold -to $video_outputs
} else {
  set_input_delay {*}$core_reference -min 0 $video_inputs
  set_input_delay {*}$core_reference -max 425 $video_inputs
  set_output_delay {*}$core_reference -min 0 $video_outputs
  set_output_delay {*}$core_reference -max 375 $video_outputs
}

# REGISTER RING
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_sop ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_sop ring_out_data[*]}]
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_input_delay {*}$ring_reference -max 5000 $ring_inputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs
set_output_delay {*}$ring_reference -max 5000 $ring_outputs

# CORE RESET
# rst_n is asynchronous to clk and enters through the two-flop reset synchronizer, so its path
# is bounded to one core period and has no hold check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# SCAN
# Chains 0 to core_scan_chains - 1 hold clk flops and the rest ring_clk flops. The stitch stops
# if this is not the split that makes the longest chain shortest. The derivative's constraints
# set their own split before this file.
if {![info exists core_scan_chains]} { set core_scan_chains 12 }
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
if {$sdc_mode eq "func"} {
  # The tester drives and reads the scan ports only in shift. In functional mode they are
  # bounded like the video ports in shift.
  set_max_delay 941 -from $scan_inputs
  set_max_delay 941 -to $scan_outputs
  set_false_path -hold -from $scan_inputs
  set_false_path -hold -to $scan_outputs
} else {
  # In the flow the scan ports get no outside delay, so the layout times the chains at the
  # core period.
  set scan_budget [expr {$sdc_mode eq "shift" ? 5000 : 0}]
  for {set chain 0} {$chain < 16} {incr chain} {
    set reference [expr {$chain < $core_scan_chains ? $core_reference : $ring_reference}]
    set_input_delay {*}$reference -min 0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$reference -max $scan_budget [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$reference -min 0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$reference -max $scan_budget [get_ports "scan_out\[$chain\]"]
  }
}
if {$sdc_mode eq "flow"} {
  # scan_en changes only between shift and capture, with the clocks stopped. Giving it the
  # core period lets the layout build and time its buffer tree.
  set_input_delay -clock clk 0 [get_ports scan_en]
  set_input_delay -clock ring_clk 0 -add_delay [get_ports scan_en]
}

# CROSSINGS
# clk and ring_clk are asynchronous. Every crossing goes through a two-flop synchronizer or a
# handshake that holds its data still, so each is bounded to one core period and has no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The lattice macro has only a typical view.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
