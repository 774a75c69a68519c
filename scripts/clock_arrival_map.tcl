# GSU clock arrival map: each clock group's own arrival, before and after its delay chain
#
# A group is the registers behind a clock gate (or a copy of one), behind a leaf buffer of the register tree, or
# an SRAM on its own buffer, as the clock tree stage balances them. For each group this reads, at the slow
# corner with propagated clocks and the placement estimate (or SPEF where CLOCK_MAP_SPEF names one):
#   natural: the late arrival at the group driver's clock input with its delay chain taken out, plus the driver's
#            own delay to the group's pins, which is what the group would get from the tree alone
#   final:   the mean late arrival at the group's pins
#   chain:   delay cells ahead of the driver
#   path:    the tree buffers from the clock port to the driver, with the late arrival at each one's output
# and writes one CSV row a group (CLOCK_MAP_CSV). The latest natural arrival sets the tree's insertion, since
# every other group is padded up to it.

foreach {name value} {PLACE_RESULTS build/gsu NUM_CORES 4 PLACE_SDC constraints/gsu_func.sdc} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source [file dirname [info script]]/../flow/stages/finish.tcl
set db_path [expr {[info exists ::env(CLOCK_MAP_DB)] ? $::env(CLOCK_MAP_DB) : "$::env(PLACE_RESULTS)/4_1_cts.odb"}]
set csv_path [expr {[info exists ::env(CLOCK_MAP_CSV)] ? $::env(CLOCK_MAP_CSV) : "clock_arrival_map.csv"}]

set ::clock_tree_built 1
read_corner_liberty
read_db $db_path
read_sdc $::env(PLACE_SDC)
set block [ord::get_db_block]
if {[info exists ::env(CLOCK_MAP_SPEF)]} {
  read_spef -corner slow $::env(CLOCK_MAP_SPEF)
} else {
  set_placement_rc
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
# Arrivals are read from the timing graph's paths, which a slack query computes first
sta::worst_slack_cmd max

# Late rising arrival at a pin at the slow corner, in ps, or nothing where no clock arrives (a gate whose
# enable is held by case analysis passes no edge)
proc late {name} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow } [$path tag]]} {
      set time [sta::time_sta_ui [$path arrival]]
      set latest [expr {$latest eq {} ? $time : max($latest, $time)}]
    }
  }
  $paths finish
  return $latest
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return {}
}

proc clock_in {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm A]
  }
  return $pin
}

proc pin_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Register and macro clock pins driven by a group driver's output net
proc group_pins {inst} {
  set pins {}
  foreach term [[[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set master [[$term getInst] getMaster]
    if {[$master isBlock] || [regexp {DFF|SDF} [$master getName]]} {
      lappend pins [pin_name $term]
    }
  }
  return $pins
}

set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend groups $inst gate
  } elseif {[string match clkbuf_macro_* $name]} {
    lappend groups $inst sram
  } elseif {[regexp {^clkbuf_(leaf|split)_} $name] && [llength [group_pins $inst]] > 0} {
    lappend groups $inst leaf
  }
}

set csv [open $csv_path w]
puts $csv "# Written by scripts/clock_arrival_map.tcl from $db_path, slow corner, ps and um"
puts $csv "group,kind,x,y,sinks,chain,natural,final,path"
set naturals {}
set untimed 0
foreach {inst kind} $groups {
  set pins [group_pins $inst]
  if {[llength $pins] == 0} {
    continue
  }
  set final 0.0
  set timed 0
  foreach pin $pins {
    set time [late $pin]
    if {$time ne {}} {
      set final [expr {$final + $time}]
      incr timed
    }
  }
  if {$timed == 0} {
    incr ::untimed
    continue
  }
  set final [expr {$final / $timed}]

  # Walk up through the delay chain, then through the tree to the port
  set input [clock_in $inst]
  set chain 0
  set top $input
  while {1} {
    set driver [driver_of [$top getNet]]
    if {$driver eq {} || ![string match clkbuf_delay_* [$driver getName]]} {
      break
    }
    incr chain
    set top [$driver findITerm A]
  }
  set own [expr {$final - [late [pin_name $input]]}]
  set natural [expr {[late [pin_name $top]] + $own}]
  lappend naturals $natural
  set path {}
  set walk $top
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [driver_of [$walk getNet]]
    if {$driver eq {}} {
      break
    }
    set path [linsert $path 0 [format "%s:%.0f" [$driver getName] [late "[$driver getName]/Y"]]]
    set walk [$driver findITerm A]
    if {$walk eq "NULL"} {
      break
    }
  }
  set box [$inst getBBox]
  puts $csv [format "%s,%s,%.1f,%.1f,%d,%d,%.1f,%.1f,%s" [$inst getName] $kind \
    [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [llength $pins] $chain $natural $final [join $path " "]]
}
close $csv
set sorted [lsort -real $naturals]
puts "clock map: $untimed groups without a clock arrival (held gates), left out"
puts [format "clock map: %d groups, natural arrival from %.1f to %.1f ps, median %.1f ps; wrote %s" \
  [llength $sorted] [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {[llength $sorted] / 2}]] $csv_path]
