# GSU repair in scan shift

source [file dirname [info script]]/finish.tcl
source [file dirname [info script]]/repair.tcl
set ::clock_tree_built 1
read_corner_liberty
read_db [stage_path 4_2_repair.odb]
read_sdc $::env(SHIFT_SDC)
set_placement_rc
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
estimate_parasitics -placement
report_corner_summary "shift before repair"

# Fix the scan enable's port net and root net as well as its tree
# Hold repair otherwise tries to pad the whole tree at the port, which it cannot do past the fixed root buffer
# (RSZ-3009), and a pad there would delay every load. Short branches get their pads at the leaves.
set block [ord::get_db_block]
set port_net [[$block findBTerm $scan_enable_port] getNet]
$port_net setDoNotTouch 1
foreach term [$port_net getITerms] {
  set root_net [[[$term getInst] findITerm Y] getNet]
  if {$root_net != "NULL"} {
    $root_net setDoNotTouch 1
  }
}

# Repair slew and setup in shift
# Func holds scan_en by case analysis, so the test enable's leaf nets are repaired only here.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent {*}$setup_repair_options
report_corner_summary "shift after scan enable repair"

# Repair hold on the chains and the capture paths that shift opens
set buffers_before [expr {[count_masters *BUF*] + [count_masters HB*]}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
puts "hold buffers added: [expr {[count_masters *BUF*] + [count_masters HB*] - $buffers_before}]"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_summary "shift repaired"
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
global_connect
check_supplies

write_stage 4_3_shift.odb
