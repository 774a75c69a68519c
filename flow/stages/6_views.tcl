# GSU hand-off views for one corner

source [file dirname [info script]]/finish.tcl
set corner $::env(VIEW_CORNER)
file mkdir [stage_path views]

# Write the shift constraints in a session of their own, since read_sdc adds to what is loaded
if {$corner eq "shift"} {
  source $platform_dir/liberty_suppressions.tcl
  foreach lib $slow_liberty {
    read_liberty $lib
  }
  read_db [stage_path 6_final.odb]
  set ::clock_tree_built 1
  read_spef [stage_path 6_final.spef]
  read_sdc $::env(SHIFT_SDC)
  write_sdc [stage_path views/gsu_shift.sdc]
  puts "wrote [stage_path views/gsu_shift.sdc]"
  exit
}

# Load one corner only
# With both corners loaded, the fast view takes the slow corner's clock-to-output and hides hold misses at the top.
source $platform_dir/liberty_suppressions.tcl
foreach lib [set ${corner}_liberty] {
  read_liberty $lib
}
read_db [stage_path 6_final.odb]
set ::clock_tree_built 1
read_spef [stage_path 6_final.spef]

# Read the constraints without the port driving cells
# The top drives each port with its own cell, and a model that counted the SDC's driver too reads every arc from
# the clock pins about 17 ps slow at SS and hides hold misses at the top. set_drive 0 leaves the driving cell in
# place, so the command is skipped while the file is read.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $::env(PLACE_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
write_timing_model -library_name gsu_$corner -cell_name gsu [stage_path views/gsu_$corner.lib]
puts "wrote [stage_path views/gsu_$corner.lib]"

# Write the functional constraints and the abstract once, with the drivers read again
# read_sdc adds to what is loaded, so the model above is written before the drivers come back.
if {$corner eq "slow"} {
  read_sdc $::env(PLACE_SDC)
  write_sdc [stage_path views/gsu_func.sdc]
  write_abstract_lef -bloat_occupied_layers [stage_path views/gsu.lef]
}
