# Which of the respin's touched nets have wiring that differs from the A stepping's
# Usage: openroad -no_init -exit scripts/changed_nets.tcl with CHANGED_BASE_DB (the final A database),
# CHANGED_DB (the B database), CHANGED_TOUCHED (the respin's touched-net list) and CHANGED_OUT set.
# The route check can name a held neighbour that the router then puts back on the same tracks. Sign-off's
# frozen check fails on an except name that matches no change, so only the nets whose decoded wiring differs
# are written. A net in only one of the databases counts as changed; one in neither stops the script.

proc wire_steps {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    return {no net}
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set step [list $op]
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      lappend step [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend step {*}[$decoder getPoint]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend step {*}[$decoder getPoint_ext]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend step [[$decoder getTechVia] getName]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend step [[$decoder getVia] getName]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # A patch's four offsets follow its junction in the wire's data
      set id [$decoder getJunctionId]
      foreach offset {0 1 2 3} {
        lappend step [$wire getData [expr {$id + $offset}]]
      }
    }
    lappend steps $step
  }
  return $steps
}

foreach variable {CHANGED_BASE_DB CHANGED_DB CHANGED_TOUCHED CHANGED_OUT} {
  if {![info exists ::env($variable)]} {
    error "changed_nets: $variable is not set"
  }
}
set blocks {}
foreach path [list $::env(CHANGED_BASE_DB) $::env(CHANGED_DB)] {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  lappend blocks [[$db getChip] getBlock]
}
set file [open $::env(CHANGED_TOUCHED)]
set touched [lsort -unique [split [string trim [read $file]] "\n"]]
close $file
if {[llength $touched] == 0} {
  error "changed_nets: $::env(CHANGED_TOUCHED) names no net"
}
set changed {}
set same {}
foreach name $touched {
  set base_block [lindex $blocks 0]
  set block [lindex $blocks 1]
  if {[$base_block findNet $name] eq "NULL" && [$block findNet $name] eq "NULL"} {
    error "changed_nets: net $name is in neither database"
  }
  # A net that only one stepping has counts as changed
  if {[wire_steps $base_block $name] ne [wire_steps $block $name]} {
    lappend changed $name
  } else {
    lappend same $name
  }
}
set file [open $::env(CHANGED_OUT) w]
puts -nonewline $file [join $changed "\n"]
if {[llength $changed] > 0} {
  puts $file ""
}
close $file
puts "changed_nets: [llength $changed] of [llength $touched] touched nets have new wiring; unchanged: [join $same { }]"
