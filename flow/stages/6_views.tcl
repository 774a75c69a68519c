# GSU hand-off views for one corner

source [file dirname [info script]]/finish.tcl
set corner $::env(VIEW_CORNER)
file mkdir [stage_path views]

# Load one corner only
# With both corners loaded, the fast view takes the slow corner's clock-to-output and hides hold misses at the top.
source $platform_dir/liberty_suppressions.tcl
foreach lib [set ${corner}_liberty] {
  read_liberty $lib
}
read_db [stage_path 6_final.odb]
set ::clock_tree_built 1
read_sdc $::env(PLACE_SDC)
read_spef [stage_path 6_final.spef]

# Write the constraints and the abstract once
if {$corner eq "slow"} {
  write_sdc [stage_path views/gsu_func.sdc]
  write_abstract_lef -bloat_occupied_layers [stage_path views/gsu.lef]
}

# Drop the port driving cells before the timing model
# The top drives each port with its own cell, and a model that counted the SDC's driver too would read each
# input arc about 25 ps slow and hide hold misses at the top.
set_drive 0 [all_inputs]
write_timing_model -library_name gsu_$corner -cell_name gsu [stage_path views/gsu_$corner.lib]
puts "wrote [stage_path views/gsu_$corner.lib]"
