# GSU padding by origin: which stage added each cell of a final database, by kind of cell, and what each hold
# buffer's chain connects
#
# Reads the stage databases of one build in flow order (PADDING_DIR, default build/gsu) and takes a cell's
# origin as the first stage whose database holds its name: cells of 2_1_floorplan come from synthesis and the
# floorplan. The final database (PADDING_FINAL, default PADDING_DIR/6_final.odb) gives each cell's kind. A
# missing stage database stops the script, since the table would credit its cells to the next stage.
#
# Hold buffers are the buffers named hold* (repair_timing -hold), whatever stage added them. Each is classed by
# the chain of buffers it sits in: the source ahead of the chain and the pins behind it give the endpoint
# class, in this order: an input port as source, an SRAM pin, a scan input (SI), any other flop or logic pin.
#
# Writes a CSV (PADDING_CSV) and prints the same tables.

set dir [expr {[info exists ::env(PADDING_DIR)] ? $::env(PADDING_DIR) : "build/gsu"}]
set final [expr {[info exists ::env(PADDING_FINAL)] ? $::env(PADDING_FINAL) : "$dir/6_final.odb"}]
set csv_path [expr {[info exists ::env(PADDING_CSV)] ? $::env(PADDING_CSV) : "$dir/reports/padding_by_origin.csv"}]
set stages {2_1_floorplan 2_2_macros 2_3_pins 2_4_pdn 3_1_gplace 3_2_spares 3_3_scan 3_4_place 3_5_stitch
  4_1_cts 4_2_repair 4_3_shift 5_1_grt 5_2_route 5_2_rebuffer 5_3_eco 5_3_shift 5_4_fill}

# First stage of each cell name
set origin [dict create]
foreach stage $stages {
  set path $dir/$stage.odb
  if {![file exists $path]} {
    error "padding: $path is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set added 0
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set name [$inst getName]
    if {![dict exists $origin $name]} {
      dict set origin $name $stage
      incr added
    }
  }
  odb::dbDatabase_destroy $db
  puts "padding: $stage adds $added cells"
}

read_db $final
set block [ord::get_db_block]

# Kind of a cell, from its master and name
proc kind {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  switch -glob -- $master {
    TAPCELL* { return tap }
    FILLER* { return filler }
    DECAP* { return decap }
    TIEHI* - TIELO* { return tie }
  }
  if {[string match spare_* $name]} {
    return spare
  }
  if {[string match clkbuf_delay_* $name]} {
    return "clock delay chain"
  }
  if {[regexp {^(BUF|HB|INV)} $master] && [string match clk* $name]} {
    return "clock buffer"
  }
  if {[regexp {^(ICG|DFF|SDF|DHL|DLL|ASYNC)} $master]} {
    return "flop or clock gate"
  }
  if {[string match hold* $name]} {
    return "hold buffer"
  }
  if {[regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  if {[string match INV* $master]} {
    return inverter
  }
  return logic
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Source of a buffer chain: walk back through buffers to the driver
proc chain_source {inst} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return none
    }
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq {} || ![is_buffer $driver]} {
      return cell
    }
    set inst $driver
  }
  error "padding: buffer chain through [$inst getName] longer than 200"
}

# Endpoint classes behind a buffer chain
proc chain_sinks {inst} {
  set found {}
  set queue [list $inst]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set out {}
    foreach term [$current getITerms] {
      if {[$term isOutputSignal]} {
        set out [$term getNet]
      }
    }
    if {$out eq {} || $out eq "NULL"} {
      continue
    }
    if {[llength [$out getBTerms]] > 0} {
      lappend found port
    }
    foreach term [$out getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set load [$term getInst]
      if {[is_buffer $load]} {
        lappend queue $load
      } elseif {[[$load getMaster] isBlock]} {
        lappend found sram
      } elseif {[[$term getMTerm] getName] eq "SI"} {
        lappend found scan
      } else {
        lappend found cell
      }
    }
  }
  return [lsort -unique $found]
}

proc hold_class {inst} {
  set source [chain_source $inst]
  set sinks [chain_sinks $inst]
  if {$source eq "port"} {
    return "from an input port"
  }
  if {"sram" in $sinks} {
    return "to an SRAM input"
  }
  if {"scan" in $sinks} {
    return "to a scan input"
  }
  if {"port" in $sinks} {
    return "to an output port"
  }
  return "flop or logic to flop or logic"
}

set table [dict create]
set holds [dict create]
set unknown 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set stage [expr {[dict exists $origin $name] ? [dict get $origin $name] : "5_4_fill or 6_final"}]
  set kind [kind $inst]
  dict incr table [list $kind $stage]
  if {$kind eq "hold buffer"} {
    dict incr holds [list [hold_class $inst] $stage]
  }
}

set csv [open $csv_path w]
puts $csv "# Written by scripts/padding_by_origin.tcl from $dir: table,kind or class,stage,cells"
puts "padding: cells of $final by kind and adding stage"
foreach key [lsort [dict keys $table]] {
  lassign $key kind stage
  puts [format "  %-32s %-20s %7d" $kind $stage [dict get $table $key]]
  puts $csv [join [list cells $kind $stage [dict get $table $key]] ,]
}
puts "padding: hold buffers by endpoint class and adding stage"
foreach key [lsort [dict keys $holds]] {
  lassign $key class stage
  puts [format "  %-32s %-20s %7d" $class $stage [dict get $holds $key]]
  puts $csv [join [list hold $class $stage [dict get $holds $key]] ,]
}
close $csv
puts "padding: wrote $csv_path"
