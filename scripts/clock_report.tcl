# GSU clock skew and insertion delay

foreach {name value} {PLACE_RESULTS build/gsu NUM_CORES 4 PLACE_SDC constraints/gsu_func.sdc} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source [file dirname [info script]]/../flow/stages/finish.tcl

# Limits in ps
# Skew at the flops is held to 5% of the clk period (47 ps). Sign-off allows port registers that much around the
# mean arrival on this kit, and hold repair pays for the rest, which does not shrink with a slower clock, so
# reg_clk gets the same figure.
set skew_limit 47.0

# The 5% early and late derates turn up to a tenth of the insertion below the common point into skew in every
# check, and the top must match this latency in its own tree to the abutted neighbours, since the port budgets
# count from the mean arrival. A ceiling of 400 ps keeps that share under the skew limit.
set insertion_limit 400.0

# An SRAM clocked late against the flops around it adds the difference to the 50 ps of hold its pins already
# need. 30 ps is about one more hold buffer per pin, within the five that each channel leaves room for.
set macro_offset_limit 30.0
set neighbour_count 32

set failures 0
proc verdict {item ok detail} {
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# Clock arrival of a pin at each corner, in ps, midway between early and late
# The midpoint cancels the symmetric derates and leaves the tree's own delay.
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      set key [list $clock $corner $side]
      if {![dict exists $found $key]} {
        dict set found $key $time
      } elseif {$side == "min"} {
        dict set found $key [expr {min($time, [dict get $found $key])}]
      } else {
        dict set found $key [expr {max($time, [dict get $found $key])}]
      }
    }
    $paths finish
  }
  set result {}
  dict for {key time} $found {
    lassign $key clock corner side
    if {$side == "max" && [dict exists $found [list $clock $corner min]]} {
      dict set result $clock $corner [expr {($time + [dict get $found [list $clock $corner min]]) / 2.0}]
    }
  }
  return $result
}

# Whether a clock pin's net is driven from behind a clock gate
proc behind_gate {net} {
  while {$net != "NULL"} {
    if {[dict exists $::gated [$net getName]]} {
      return [dict get $::gated [$net getName]]
    }
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver == {}} {
      dict set ::gated [$net getName] 0
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      dict set ::gated [$net getName] 1
      return 1
    }
    set input [$driver findITerm A]
    if {$input == "NULL"} {
      dict set ::gated [$net getName] 0
      return 0
    }
    set result [behind_gate [$input getNet]]
    dict set ::gated [$net getName] $result
    return $result
  }
  return 0
}

proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $high $mean [expr {$high - $low}]]
}

proc report_group {clock corner group values} {
  lassign [summary $values] low high mean spread
  puts [format "%-8s %-5s %-14s %6d sinks  insertion min %6.1f max %6.1f mean %6.1f ps  skew %6.1f ps" \
    $clock $corner $group [llength $values] $low $high $mean $spread]
  return [list $low $high $mean $spread]
}

# Read the database
set database build/gsu/4_1_cts.odb
if {[info exists ::env(GSU_DB)]} {
  set database $::env(GSU_DB)
}
puts "clock_report: reading $database"
if {![file exists $database]} {
  stop "database: $database does not exist"
}
read_corner_liberty
read_db $database
set block [ord::get_db_block]
if {[info exists ::env(CLOCK_REPORT_EDIT)]} {
  puts "clock_report: applying $::env(CLOCK_REPORT_EDIT)"
  source $::env(CLOCK_REPORT_EDIT)
}

# Read parasitics, extracted or estimated
set spef_slow [expr {[info exists ::env(GSU_SPEF_SLOW)] ? $::env(GSU_SPEF_SLOW) : ""}]
set spef_fast [expr {[info exists ::env(GSU_SPEF_FAST)] ? $::env(GSU_SPEF_FAST) : ""}]
if {($spef_slow == "") != ($spef_fast == "")} {
  stop "parasitics: give both GSU_SPEF_SLOW and GSU_SPEF_FAST or neither"
}
if {$spef_slow != ""} {
  foreach {corner spef} [list slow $spef_slow fast $spef_fast] {
    if {![file exists $spef]} {
      stop "parasitics: $spef does not exist"
    }
    puts "clock_report: reading $spef for the $corner corner"
    read_spef -corner $corner $spef
  }
} else {
  puts "clock_report: no SPEF given, estimating parasitics from placement"
  set_placement_rc
  estimate_parasitics -placement
}

# Propagate the clocks through the built tree
set ::clock_tree_built 1
read_sdc $::env(PLACE_SDC)
foreach clock {clk reg_clk} {
  if {![[sta::find_clock $clock] is_propagated]} {
    stop "$clock: the SDC did not propagate the clock"
  }
}
puts "clock_report: timing the clock network"
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Collect the register clock pins and every clock pin of the SRAMs
# all_registers leaves out the register files' write clock pins, so the SRAMs' clock pins are taken from Liberty.
set clock_pins [all_registers -clock_pins]
set listed {}
foreach pin $clock_pins {
  dict set listed [get_full_name $pin] 1
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set lib_pin [get_lib_pins -quiet */[$master getName]/[get_property $pin lib_pin_name]]
    if {$lib_pin != {} && [get_property [lindex $lib_pin 0] is_clock] && ![dict exists $listed [get_full_name $pin]]} {
      lappend clock_pins $pin
    }
  }
}
puts "clock_report: [llength $clock_pins] clock pins"

# Sort the clock pins into groups
set gated {}
set sinks {}
set unclocked {}
foreach pin $clock_pins {
  set name [get_full_name $pin]
  set term [sta::sta_to_db_pin $pin]
  set inst [$term getInst]
  if {[[$inst getMaster] isBlock]} {
    set group macro
  } elseif {[behind_gate [$term getNet]]} {
    set group gated
  } else {
    set group ungated
  }
  set times [arrivals $pin]
  if {[dict size $times] == 0} {
    lappend unclocked $name
    continue
  }
  lassign [$term getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  dict for {clock corners} $times {
    dict lappend sinks $clock [list $name $group [um $x] [um $y] $corners]
  }
}
verdict clocked [expr {[llength $unclocked] == 0}] \
  "[llength $unclocked] register clock pins without a propagated clock [lrange $unclocked 0 9]"

# Measure each clock at each corner
foreach clock {clk reg_clk} {
  if {![dict exists $sinks $clock]} {
    verdict "$clock sinks" 0 "no register clock pin is reached by $clock"
    continue
  }
  foreach corner {slow fast} {
    puts "clock_report: $clock at the $corner corner"
    set groups {}
    foreach sink [dict get $sinks $clock] {
      lassign $sink name group x y corners
      if {![dict exists $corners $corner]} {
        verdict "$clock $corner arrival" 0 "$name has no arrival at the $corner corner"
        continue
      }
      set time [dict get $corners $corner]
      dict lappend groups $group $time
      if {$group != "macro"} {
        dict lappend groups flops $time
      }
      dict lappend groups all $time
    }
    foreach group {ungated gated flops macro all} {
      if {[dict exists $groups $group]} {
        set figures($clock,$corner,$group) [report_group $clock $corner $group [dict get $groups $group]]
      }
    }
    if {![info exists figures($clock,$corner,flops)]} {
      verdict "$clock $corner flops" 0 "no flop has an arrival"
      continue
    }
    lassign $figures($clock,$corner,flops) low high mean spread
    verdict "$clock $corner skew" [expr {$spread <= $skew_limit}] \
      [format "%.1f ps over %d flops, limit %.1f ps" $spread [llength [dict get $groups flops]] $skew_limit]
    lassign $figures($clock,$corner,all) low high mean spread
    verdict "$clock $corner insertion" [expr {$high <= $insertion_limit}] \
      [format "latest register clock pin at %.1f ps, limit %.1f ps" $high $insertion_limit]
  }
}

# Compare each SRAM clock pin with the flops nearest to it
set flops {}
set macro_pins {}
foreach sink [dict get $sinks clk] {
  if {[lindex $sink 1] == "macro"} {
    lappend macro_pins $sink
  } else {
    lappend flops $sink
  }
}
puts "clock_report: [llength $macro_pins] SRAM clock pins against their $neighbour_count nearest flops"
if {[llength $macro_pins] == 0} {
  verdict "macro pins" 0 "no SRAM clock pin is reached by clk"
}
foreach sink $macro_pins {
  lassign $sink name group x y corners
  set ranked {}
  foreach flop $flops {
    lappend ranked [list [expr {hypot([lindex $flop 2] - $x, [lindex $flop 3] - $y)}] [lindex $flop 4]]
  }
  set nearest [lrange [lsort -real -index 0 $ranked] 0 [expr {$neighbour_count - 1}]]
  set reach [lindex $nearest end 0]
  foreach corner {slow fast} {
    set times {}
    foreach flop $nearest {
      lappend times [dict get [lindex $flop 1] $corner]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set offset [expr {[dict get $corners $corner] - $mean}]
    verdict "$name $corner" [expr {abs($offset) <= $macro_offset_limit}] \
      [format "%.1f ps against %.1f ps at the flops within %.1f um (%+.1f ps), limit %.1f ps" \
        [dict get $corners $corner] $mean $reach $offset $macro_offset_limit]
  }
}

puts "clock_report: $failures failures"
if {$failures > 0} {
  exit 1
}
