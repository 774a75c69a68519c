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

# Read the constraints without the port driving cells and loads
# The top drives each port with its own cell, and a model that counted the SDC's driver too reads every arc from
# the clock pins about 17 ps slow at SS and hides hold misses at the top. set_drive 0 leaves the driving cell in
# place, so the command is skipped while the file is read.
# The loads are skipped too, because the port budgets time the block while the file is read, and the parasitics
# reduced then keep the SDC's load after write_timing_model sets it aside. The model then carries the external
# load in its arrival and adds it again from its load table, 5 ps at FF and up to 48 ps at SS on the outputs.
foreach command {set_driving_cell set_load} {
  rename $command ${command}_kept
  proc $command {args} {}
}
read_sdc $::env(PLACE_SDC)
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename ${command}_kept $command
}
set liberty [stage_path views/gsu_$corner.lib]
write_timing_model -library_name gsu_$corner -cell_name gsu $liberty

# Collect the output tables of the model
set file [open $liberty]
set lines [split [read $file] \n]
close $file
set outputs [dict create]
set pin ""
foreach line $lines {
  if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> group name]} {
    set pin [expr {$group eq "pin" ? $name : ""}]
    set direction ""
  }
  regexp {^\s*direction : (\w+);} $line -> direction
  if {$pin ne "" && $direction eq "output"} {
    if {[regexp {^\s*capacitance : ([-0-9.eE]+);} $line -> capacitance]} {
      dict set outputs $pin capacitance $capacitance
    }
    if {[regexp {^\s*index_1\("([^"]+)"\)} $line -> axis]} {
      set loads [split [string map {" " ""} $axis] ,]
      if {[dict exists $outputs $pin loads] && [dict get $outputs $pin loads] ne $loads} {
        error "the tables of $pin have different load axes"
      }
      dict set outputs $pin loads $loads
    }
  }
}

# Time the outputs again at each load of the tables
# write_timing_model adds the lumped delay of the port driver at each load to the arrival at no load, which leaves
# out the growing delay of the driver's wire to the pin. Where the output buffer sits far from its pin, as on
# core_rsp_tag, the views then read up to 13 ps fast at 18 fF, so every point is timed with its load on the pin.
# Each pin's axis starts at its own wire load, the least that the top can present, because a point below it
# can't be timed. The parasitics are read again for each load, since a load set after the first timing update
# is not seen.
set outputs [dict filter $outputs script {pin table} {dict exists $table loads}]
set points [llength [dict get [lindex [dict values $outputs] 0] loads]]
unset_timing_derate
set axes [dict create]
set measured [dict create]
for {set point 0} {$point < $points} {incr point} {
  dict for {pin table} $outputs {
    set loads [dict get $table loads]
    set load [expr {[lindex $loads $point] - [lindex $loads 0]}]
    set_load $load [get_ports $pin]
    dict lappend axes $pin [format %.5f [expr {[dict get $table capacitance] + $load}]]
  }
  read_spef [stage_path 6_final.spef]
  sta::find_timing
  dict for {pin table} $outputs {
    set port [get_ports $pin]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach edge {rise fall} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
      if {$path eq "NULL"} {
        error "no $edge path reaches $pin"
      }
      dict set measured $pin cell_$edge $point [format %.5f [sta::time_sta_ui [$path arrival]]]
      dict set measured $pin ${edge}_transition $point [format %.5f [get_property $port slew_max_$edge]]
    }
  }
  puts "timed the outputs at load point [expr {$point + 1}] of $points"
}

# Write the timed points into the tables
set rewritten {}
set pin ""
set kind ""
foreach line $lines {
  if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> group name]} {
    set pin [expr {$group eq "pin" ? $name : ""}]
  }
  if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    set kind $table
  }
  if {[dict exists $measured $pin $kind]} {
    if {[regexp {^(\s*index_1\(")[^"]+("\);)$} $line -> head tail]} {
      set line $head[join [dict get $axes $pin] ", "]$tail
    }
    if {[regexp {^(\s*values\(")[^"]+("\);)$} $line -> head tail]} {
      set line $head[join [dict values [dict get $measured $pin $kind]] ,]$tail
    }
  }
  lappend rewritten $line
}
set file [open $liberty w]
puts -nonewline $file [join $rewritten \n]
close $file
set_load 0 [all_outputs]
puts "wrote $liberty"

# Write the functional constraints and the abstract once, with the drivers read again
# read_sdc adds to what is loaded, so the model above is written before the drivers come back.
if {$corner eq "slow"} {
  read_sdc $::env(PLACE_SDC)
  write_sdc [stage_path views/gsu_func.sdc]
  write_abstract_lef -bloat_occupied_layers [stage_path views/gsu.lef]
}
