# GSU detailed routing

source [file dirname [info script]]/finish.tcl
load_finish_stage 5_1_grt.odb 1
set_routing_rc
set route_end_iterations 64
set antenna_margin 15

# Route, then repair antennas the wires still break
detailed_route -output_drc [stage_path reports/route_drc.rpt] \
  -droute_end_iter $route_end_iterations -drc_report_iter_step 5 -verbose 1
for {set round 0} {$round < 2 && [check_antennas] > 0} {incr round} {
  repair_antennas -ratio_margin $antenna_margin
  detailed_route -output_drc [stage_path reports/route_drc.rpt] \
    -droute_end_iter $route_end_iterations -verbose 1
}
check_antennas -report_file [stage_path reports/route_antennas.rpt]
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

write_stage 5_2_route.odb
