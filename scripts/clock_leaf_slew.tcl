# GSU clock buffer slew: for every clock tree buffer (not the delay cells), its master, its loads and the worst
# slew at its load pins at the slow corner, with the placement estimate or with the SPEF that LEAF_SLEW_SPEF
# names. Compares the tree stage's estimate with the routed wires, which the bound on the BUFx6f leaves in the
# tree stage comes from.
#
# Usage: LEAF_SLEW_DB=build/gsu/6_final.odb [LEAF_SLEW_SPEF=build/gsu/6_final.spef] LEAF_SLEW_CSV=out.csv \
#          openroad -no_init -exit scripts/clock_leaf_slew.tcl

foreach {name value} {PLACE_RESULTS build/gsu NUM_CORES 2 PLACE_SDC constraints/gsu_func.sdc} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source [file dirname [info script]]/../flow/stages/finish.tcl
foreach name {LEAF_SLEW_DB LEAF_SLEW_CSV} {
  if {![info exists ::env($name)]} {
    error "clock_leaf_slew: $name is not set"
  }
}
if {![file exists $::env(LEAF_SLEW_DB)]} {
  error "clock_leaf_slew: no database $::env(LEAF_SLEW_DB)"
}

set ::clock_tree_built 1
read_corner_liberty
read_db $::env(LEAF_SLEW_DB)
read_sdc $::env(PLACE_SDC)
if {[info exists ::env(LEAF_SLEW_SPEF)]} {
  read_spef -corner slow $::env(LEAF_SLEW_SPEF)
  read_spef -corner fast $::env(LEAF_SLEW_SPEF)
  set source "SPEF $::env(LEAF_SLEW_SPEF)"
} else {
  set_placement_rc
  estimate_parasitics -placement
  set source "placement estimate"
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set out [open $::env(LEAF_SLEW_CSV) w]
puts $out "# Written by scripts/clock_leaf_slew.tcl from $::env(LEAF_SLEW_DB), $source; worst slew at the loads, ps"
puts $out "buffer,master,loads,slew_ps"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name] || [string match clkbuf_delay_* $name]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net == "NULL"} {
    error "clock_leaf_slew: $name drives no net"
  }
  set worst 0.0
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    incr loads
    set pin [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  puts $out [format "%s,%s,%d,%.1f" $name [[$inst getMaster] getName] $loads $worst]
  incr count
}
close $out
if {$count == 0} {
  error "clock_leaf_slew: no clock tree buffer in $::env(LEAF_SLEW_DB)"
}
puts "clock_leaf_slew: $count buffers, wrote $::env(LEAF_SLEW_CSV)"
