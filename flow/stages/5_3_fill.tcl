# GSU filler cells

source [file dirname [info script]]/finish.tcl
load_finish_stage 5_2_route.odb 1

# Fill the rows and connect the fillers' rails
filler_placement $filler_masters
check_placement -verbose
global_connect
check_supplies

write_stage 5_3_fill.odb
