# GSU timing repair after the clock tree, functional mode

source [file dirname [info script]]/finish.tcl
source [file dirname [info script]]/repair.tcl
load_finish_stage 4_1_cts.odb 1
set_placement_rc
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
estimate_parasitics -placement
report_corner_summary "after the clock tree"

# Repair slew and capacitance the tree and the moves left
repair_design
detailed_placement
estimate_parasitics -placement

# Repair setup at the slow corner, then hold at the fast corner
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent {*}$setup_repair_options
report_corner_summary "after setup repair"
set buffers_before [expr {[count_masters *BUF*] + [count_masters HB*]}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
puts "hold buffers added: [expr {[count_masters *BUF*] + [count_masters HB*] - $buffers_before}]"
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report
report_corner_summary "repaired"
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
puts "max slew violations: [sta::max_slew_violation_count]"
puts "max capacitance violations: [sta::max_capacitance_violation_count]"
puts [format "utilization over the L: %.1f%%" [expr {100.0 * [l_utilization]}]]
global_connect
check_supplies

write_stage 4_2_repair.odb
