# GSU global routing and antenna repair

source [file dirname [info script]]/finish.tcl
source [file dirname [info script]]/repair.tcl
load_finish_stage 4_3_shift.odb 1
set_routing_rc
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]

# Reserve tracks by layer
# Lower layers carry the pin access and the short nets, so they keep more of their tracks in reserve.
set layer_adjustments {M2 0.45 M3 0.35 M4 0.20 M5 0.15 M6 0.10 M7 0.10}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally and report the congestion
pin_access
global_route -congestion_iterations 100 -congestion_report_file [stage_path reports/congestion.rpt] -verbose
estimate_parasitics -global_routing
report_corner_summary "global route"

# Repair what the routed wires broke, then route the changes
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [stage_path reports/congestion_repair.rpt]
estimate_parasitics -global_routing
report_corner_summary "global route repaired"

# Repair antennas with diodes
repair_antennas -iterations 5 -ratio_margin 15
check_placement -verbose
check_antennas -report_file [stage_path reports/grt_antennas.rpt]

# Report
estimate_parasitics -global_routing
report_corner_summary "routed globally"
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
puts "max slew violations: [sta::max_slew_violation_count]"
puts "max capacitance violations: [sta::max_capacitance_violation_count]"
puts [format "utilization over the L: %.1f%%" [expr {100.0 * [l_utilization]}]]
global_connect
check_supplies

write_stage 5_1_grt.odb
