# GSU final database, netlist and timing

source [file dirname [info script]]/finish.tcl
load_finish_stage 5_4_fill.odb 1
set filler_masters {}
foreach vt $vt_flavors {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set_routing_rc

# Rename each net that shares an instance's name
# Yosys reads a netlist into one namespace and stops at such a pair. The gate copies' enable buffers and their
# output nets were created under one name.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] != "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# Write the views the GDS and sign-off read
write_stage 6_final.odb
write_def [stage_path 6_final.def]
write_verilog [stage_path 6_final.v]
write_verilog -remove_cells [list $tap_master {*}$filler_masters] [stage_path 6_final_logic.v]

# Extract the routed wires and report both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [stage_path 6_final.spef]
read_spef -corner slow [stage_path 6_final.spef]
read_spef -corner fast [stage_path 6_final.spef]

# Read the constraints again, so that the port budgets count from the extracted clock arrival
read_sdc $::env(PLACE_SDC)
report_corner_summary "final"
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -digits 1
puts "max slew violations: [sta::max_slew_violation_count]"
puts "max capacitance violations: [sta::max_capacitance_violation_count]"
puts "buffers (BUF and HB masters, the clock tree included): [expr {[count_masters *BUF*] + [count_masters HB*]}]"
puts [format "utilization over the L: %.1f%%" [expr {100.0 * [l_utilization]}]]
