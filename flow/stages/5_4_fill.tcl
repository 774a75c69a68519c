# GSU filler cells

source [file dirname [info script]]/finish.tcl
load_finish_stage 5_3_shift.odb 1

# Fill with every threshold's fillers, since a gap takes the implant of its neighbours
set filler_masters {}
foreach vt $vt_flavors {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Fill the rows and connect the fillers' rails
filler_placement $filler_masters
check_placement -verbose
global_connect
check_supplies

write_stage 5_4_fill.odb
