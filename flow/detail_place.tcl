source [file join [file dirname [info script]] common.tcl]

load_stage spares
timing_setup
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report_vt_share scan_stitch

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so that the parent sees one known load and
# driver at each pin.
buffer_ports
global_connect

# DESIGN REPAIR
# Slew, capacitance and fanout against the Liberty limits and the SDC's, with a margin for the
# wire that routing adds. This also builds the buffer tree of scan_en and the resets.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
global_connect

# LEGALIZATION
detailed_placement
estimate_parasitics -placement
report_stage place place_legal

# SETUP REPAIR
# The margin is the stage's own from tech/stage_margins.tsv. SLVT is allowed, and its share is
# checked below against the limit.
set setup_margin [stage_margin place setup_ps]
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
report_stage place
report_tns
report_wns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_vt_share place
check_vt_share place

save_stage place
