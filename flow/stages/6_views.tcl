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

# Write the model with its late clock-to-output
# write_timing_model has no early mode and gives every output one arc from its latest path, up to 29 ps above
# the earliest at SS, which a receiver's hold check at the top would take. The same model is therefore written
# twice below, as the late view with each output table timed on the block's latest path and as the early view
# with the earliest path. The top reads the early one as its min library and the late one as its max library.
set late_liberty [stage_path views/gsu_${corner}_late.lib]
set early_liberty [stage_path views/gsu_${corner}_early.lib]
write_timing_model -library_name gsu_${corner}_late -cell_name gsu $late_liberty

# Collect the output tables of the model
set file [open $late_liberty]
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

# Time the outputs again at each load of the tables, and between the loads
# write_timing_model adds the lumped delay of the port driver at each load to the arrival at no load, which leaves
# out the growing delay of the driver's wire to the pin. Where the output buffer sits far from its pin, as on
# core_rsp_tag, the views then read up to 13 ps fast at 18 fF, so every point is timed with its load on the pin.
# Each pin's axis starts at its own wire load, the least that the top can present, because a point below it
# can't be timed. The parasitics are read again for each load, since a load set after the first timing update
# is not seen. The loads between the points serve only the early tables below.
set outputs [dict filter $outputs script {pin table} {dict exists $table loads}]
set points [llength [dict get [lindex [dict values $outputs] 0] loads]]
set between {0.25 0.5 0.75}
set samples {}
for {set point 0} {$point < $points} {incr point} {
  lappend samples [list $point 0]
  if {$point < $points - 1} {
    foreach fraction $between {
      lappend samples [list $point $fraction]
    }
  }
}
unset_timing_derate
set axes [dict create]
set sample_loads [dict create]
set measured [dict create]
foreach sample $samples {
  lassign $sample point fraction
  dict for {pin table} $outputs {
    set loads [dict get $table loads]
    set low [lindex $loads $point]
    set high [lindex $loads [expr {min($point + 1, $points - 1)}]]
    set load [expr {$low + $fraction * ($high - $low) - [lindex $loads 0]}]
    set_load $load [get_ports $pin]
    dict set sample_loads $pin $sample $load
    if {$fraction == 0} {
      dict lappend axes $pin [format %.5f [expr {[dict get $table capacitance] + $load}]]
    }
  }
  read_spef [stage_path 6_final.spef]
  sta::find_timing
  dict for {pin table} $outputs {
    set port [get_ports $pin]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach side {max min} {
      foreach edge {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
        if {$path eq "NULL"} {
          error "no $side $edge path reaches $pin"
        }
        dict set measured $pin $side cell_$edge $sample [sta::time_sta_ui [$path arrival]]
        dict set measured $pin $side ${edge}_transition $sample [get_property $port slew_${side}_$edge]
      }
    }
  }
  puts [format "timed the outputs at load point %.2f of %d" [expr {$point + 1 + $fraction}] $points]
}

# Fit each early table below the block's earliest figures
# A straight line between two table points can read above the block where the delay bends with the load, most
# above 45 fF, by up to 6 ps at FF. Each timed load is therefore first lowered by the bend around it, how far it
# or a neighbour lies below the line between its own two neighbours, which bounds what a bend between two timed
# loads can hide. The timer's figure also dips at single loads, by up to 0.46 ps at SS below the line through the
# loads beside it in run 14, so every load is lowered by at least 0.5 ps. The table points are then lowered,
# from the lightest load up, until the line from the point before lies at or below every lowered load between
# them.
proc early_table {values loads} {
  set timed [dict values $values]
  set positions [dict values $loads]
  set count [llength $timed]
  set bends [lrepeat $count 0.5]
  for {set k 1} {$k < $count - 1} {incr k} {
    lassign [lrange $positions $k-1 $k+1] left middle right
    set line [expr {([lindex $timed $k-1] * ($right - $middle) + [lindex $timed $k+1] * ($middle - $left)) / ($right - $left)}]
    lset bends $k [expr {max(0.5, $line - [lindex $timed $k])}]
  }
  set targets {}
  for {set k 0} {$k < $count} {incr k} {
    set guard [tcl::mathfunc::max {*}[lrange $bends [expr {max(0, $k - 1)}] [expr {$k + 1}]]]
    lappend targets [expr {[lindex $timed $k] - $guard}]
  }
  set step [expr {[llength $::between] + 1}]
  set table [list [lindex $targets 0]]
  for {set start 0} {$start + $step < $count} {incr start $step} {
    set low [lindex $table end]
    set value [lindex $targets [expr {$start + $step}]]
    foreach fraction $::between target [lrange $targets $start+1 [expr {$start + $step - 1}]] {
      set value [expr {min($value, ($target - (1 - $fraction) * $low) / $fraction)}]
    }
    lappend table $value
  }
  return $table
}

# Fill the tables of both views
set tables [dict create]
set lowered [dict create cell {0.0 ""} transition {0.0 ""}]
dict for {pin sides} $measured {
  foreach kind [dict keys [dict get $sides max]] {
    set latest [dict get $sides max $kind]
    set earliest [dict get $sides min $kind]
    set table_points [lsearch -all -inline -index 1 [dict keys $latest] 0]
    dict set tables late $pin $kind [lmap point $table_points {dict get $latest $point}]
    set table [early_table $earliest [dict get $sample_loads $pin]]
    dict set tables early $pin $kind $table
    set group [expr {[string match cell_* $kind] ? "cell" : "transition"}]
    foreach value $table point $table_points {
      set difference [expr {[dict get $earliest $point] - $value}]
      if {$difference > [lindex [dict get $lowered $group] 0]} {
        dict set lowered $group [list $difference "$kind of $pin at point [expr {[lindex $point 0] + 1}]"]
      }
    }
  }
}
dict for {group largest} $lowered {
  puts [format "early %s tables lowered by at most %.2f ps, at the %s" $group {*}$largest]
}

# Write the late and the early view
foreach {view liberty} [list late $late_liberty early $early_liberty] {
  set rewritten {}
  set pin ""
  set kind ""
  foreach line $lines {
    if {[regexp {^library \(} $line]} {
      set line "library (gsu_${corner}_$view) \{"
    }
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> group name]} {
      set pin [expr {$group eq "pin" ? $name : ""}]
    }
    if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
      set kind $table
    }
    if {[dict exists $tables $view $pin $kind]} {
      if {[regexp {^(\s*index_1\(")[^"]+("\);)$} $line -> head tail]} {
        set line $head[join [dict get $axes $pin] ", "]$tail
      }
      if {[regexp {^(\s*values\(")[^"]+("\);)$} $line -> head tail]} {
        set line $head[join [lmap value [dict get $tables $view $pin $kind] {format %.5f $value}] ,]$tail
      }
    }
    lappend rewritten $line
  }
  set file [open $liberty w]
  puts -nonewline $file [join $rewritten \n]
  close $file
  puts "wrote $liberty"
}
set_load 0 [all_outputs]

# Write the functional constraints and the abstract once, with the drivers read again
# read_sdc adds to what is loaded, so the model above is written before the drivers come back.
if {$corner eq "slow"} {
  read_sdc $::env(PLACE_SDC)
  write_sdc [stage_path views/gsu_func.sdc]
  write_abstract_lef -bloat_occupied_layers [stage_path views/gsu.lef]
}
