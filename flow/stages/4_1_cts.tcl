# GSU clock tree

source [file dirname [info script]]/finish.tcl
load_finish_stage 3_5_stitch.odb 0
set block [ord::get_db_block]
set_placement_rc
set_dont_use $dont_use_cells

# Take the SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, balanced apart from the flops, which clocks them far from
# the registers that talk to them. They are hung on the register tree after it is built.
set clock_nets [list [[$block findBTerm clk] getNet] [[$block findBTerm reg_clk] getNet]]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net in $clock_nets} {
      dict lappend macro_clock_pins $inst [list $term $net]
      $term disconnect
    }
  }
}
puts "macro clock pins taken off the tree: [llength [concat {*}[dict values $macro_clock_pins]]]"

proc pin_location {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [[$term getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Split sinks by halving along the longer side until each group is small enough in count and span
proc split_by_location {points size span} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= 1 || ([llength $points] <= $size && $width + $height <= $span)} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set cut [expr {[llength $points] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
    [split_by_location [lrange $sorted $cut end] $size $span]]
}

# Clone each large clock gate so that every copy drives one group of its registers directly
# A gate with hundreds of registers gets a subtree of three or four levels, so its clock pin arrives about 150 ps
# ahead of its registers, which its enable path cannot afford. Each copy shares the gate's clock, enable and test
# enable nets, so every register sees the same gated clock. The copies sit at their group's centroid.
# An ICGx5 copy with 32 registers over 70 um gave 75 ps of clock-pin slew at the typical corner once routed,
# against sign-off's 60 ps. Groups of 16 within 40 um give 33 ps before routing, which leaves room for the routed wires.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set gate_group_size 16
set gate_group_span [dbu 40.0]
set gate_count 0
set clone_count 0
set split_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gate_count
  set gated_net [[$inst findITerm GCLK] getNet]
  set points {}
  foreach term [$gated_net getITerms] {
    if {![$term isOutputSignal]} {
      lappend points [list $term {*}[pin_location $term]]
    }
  }
  set groups [split_by_location $points $gate_group_size $gate_group_span]
  $inst swapMaster $gate_master
  set index 0
  foreach group $groups {
    set x 0
    set y 0
    foreach point $group {
      set x [expr {$x + [lindex $point 1]}]
      set y [expr {$y + [lindex $point 2]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    if {$index == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block $gate_master [$inst getName]_clone_$index]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated_net getName]_clone_$index]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach point $group {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $net
      }
      incr clone_count
    }
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $y
    $gate setPlacementStatus PLACED
    incr index
  }
  if {[llength $groups] > 1} {
    set copies [list $inst]
    for {set i 1} {$i < [llength $groups]} {incr i} {
      lappend copies [$block findInst [$inst getName]_clone_$i]
    }
    lappend split_gates $inst $copies
  }
}
puts "clock gates: $gate_count, clones added: $clone_count"

# Drive pins from a net through one buffer for each local cluster of them, placed at the cluster's centre
proc buffer_in_clusters {net terms master name size span} {
  set block [ord::get_db_block]
  set points {}
  foreach term $terms {
    lappend points [list $term {*}[pin_location $term]]
  }
  set index 0
  foreach cluster [split_by_location $points $size $span] {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$index]
    set buffered [odb::dbNet_create $block ${name}_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set x 0
    set y 0
    foreach point $cluster {
      [lindex $point 0] disconnect
      [lindex $point 0] connect $buffered
      set x [expr {$x + [lindex $point 1]}]
      set y [expr {$y + [lindex $point 2]}]
    }
    $buffer setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  return $index
}

# Buffer the enable of each cloned gate beside its driver
# The copies spread the enable net over the gate's whole register group, beyond the reach of its small driver.
# A gate with more than 12 copies also gets a buffer at the centre of each cluster of them, because one buffer
# for up to 64 copies left 330 ps of slew at the slow corner at the farthest enable pins.
set enable_cluster_size 12
set enable_cluster_span [dbu 80.0]
set enable_buffers 0
foreach {original copies} $split_gates {
  set net [[$original findITerm ENA] getNet]
  if {$net == "NULL"} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] [$original getName]_ena_buffer]
  set buffered [odb::dbNet_create $block [$net getName]_gates]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set terms {}
  set x 0
  set y 0
  foreach gate $copies {
    [$gate findITerm ENA] disconnect
    [$gate findITerm ENA] connect $buffered
    lappend terms [$gate findITerm ENA]
    lassign [$gate getLocation] gate_x gate_y
    set x [expr {$x + $gate_x / [llength $copies]}]
    set y [expr {$y + $gate_y / [llength $copies]}]
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lassign [[$term getInst] getLocation] x y
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr enable_buffers
  if {[llength $copies] > $enable_cluster_size} {
    incr enable_buffers [buffer_in_clusters $buffered $terms BUFx8_ASAP7_75t_L [$original getName]_ena_cluster \
      $enable_cluster_size $enable_cluster_span]
  }
}
puts "clock gate enable buffers: $enable_buffers"

# Buffer the test enable of the copies in local clusters
# The copies would otherwise hang on a leaf of the scan enable tree and stretch it over their whole register group.
set test_enable_buffers 0
foreach {original copies} $split_gates {
  set net [[$original findITerm SE] getNet]
  if {$net == "NULL"} {
    continue
  }
  set terms {}
  foreach gate $copies {
    lappend terms [$gate findITerm SE]
  }
  incr test_enable_buffers [buffer_in_clusters $net $terms BUFx4_ASAP7_75t_L [$original getName]_se_buffer 12 [dbu 80.0]]
}
puts "clock gate test enable buffers: $test_enable_buffers"

# Build the trees
# Only the root nets get a tree, so every clock gate drives its registers directly. Without insertion delay the
# gates' clock pins join the register tree as plain sinks, rather than a macro tree balanced to the deepest gate.
set tree_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis \
  -clk_nets [list [[[$block findBTerm clk] getNet] getName] [[[$block findBTerm reg_clk] getNet] getName]] \
  -buf_list $tree_buffer \
  -root_buf $tree_buffer \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 30 \
  -distance_between_buffers 80
estimate_parasitics -placement

# Leaf buffers of a tree, those driving register clock pins, reached without passing a clock gate
proc leaf_buffers {net} {
  set leaves {}
  set drives_register 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match *DFF* $master] || [string match SDF* $master]} {
      set drives_register 1
    } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] != "NULL"} {
      lappend leaves {*}[leaf_buffers [[$inst findITerm Y] getNet]]
    }
  }
  if {$drives_register} {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        lappend leaves [$term getInst]
      }
    }
  }
  return $leaves
}

# Hang each SRAM on its own buffer beside its clock pins, driven from the net that feeds the nearest leaf buffer
# The new buffer sits at the same depth as that leaf buffer, so the SRAM's clock arrives with the flops around it.
set leaves [leaf_buffers [[$block findBTerm clk] getNet]]
puts "ungated leaf buffers of clk: [llength $leaves]"
set index 0
dict for {inst pins} $macro_clock_pins {
  lassign [pin_location [lindex $pins 0 0]] pin_x pin_y
  set nearest {}
  set best 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set parent [[$nearest findITerm A] getNet]
  set master [$nearest getMaster]
  set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [lindex $pin 0] connect $net
  }
  set box [$inst getBBox]
  set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -1 : 1}]
  set x [expr {$side < 0 ? [$box xMin] - [dbu 3.0] : [$box xMax] + [dbu 1.0]}]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s: buffer %s from %s (leaf %s, %.1f um away)" [$inst getName] [$buffer getName] \
    [$parent getName] [$nearest getName] [um $best]]
  incr index
}

# Register clock pins below a clock net, through buffers but not through clock gates
proc register_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match *DFF* $master] || [string match SDF* $master]} {
      lappend pins "[$inst getName]/[[$term getMTerm] getName]"
    } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] != "NULL"} {
      lappend pins {*}[register_pins [[$inst findITerm Y] getNet]]
    }
  }
  return $pins
}

# Mean late clock arrival at the slow corner over pins, in ps
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach name $pins {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set paths [$vertex path_iterator rise max]
    set latest {}
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow } [$path tag]]} {
        set latest [expr {$latest == {} ? [$path arrival] : max($latest, [$path arrival])}]
      }
    }
    $paths finish
    if {$latest != {}} {
      set total [expr {$total + [sta::time_sta_ui $latest]}]
      incr count
    }
  }
  if {$count == 0} {
    error "no slow-corner clock arrival at [lindex $pins 0]"
  }
  return [expr {$total / $count}]
}

# Balance the gated branches, the free leaf clusters and the SRAMs against the free registers
# The tree builder puts the clock gates on a tree of their own and balances it only coarsely against the register
# tree. Each group (the registers behind a gate or a free leaf buffer, or an SRAM) gets delay buffers ahead of its
# driver when early, and loses one or moves its gate one level up when late, until it lies within half a delay
# buffer of the target. The target sits above the free registers' mean, since a late group can seldom be made
# earlier. Buffers are added by odb, since insert_buffer on a net with a single load leaves the parasitics
# inconsistent (EST-0104).
set_propagated_clock [all_clocks]
set free_pins {}
foreach leaf [leaf_buffers [[$block findBTerm clk] getNet]] {
  lappend free_pins {*}[register_pins [[$leaf findITerm Y] getNet]]
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst [register_pins [[$inst findITerm GCLK] getNet]]
  }
}

# Free leaf clusters and SRAM buffers are trimmed the same way
foreach leaf [leaf_buffers [[$block findBTerm clk] getNet]] {
  lappend gates $leaf [register_pins [[$leaf findITerm Y] getNet]]
}
foreach inst [$block getInsts] {
  if {[string match clkbuf_macro_* [$inst getName]]} {
    set pins {}
    foreach term [[[$inst findITerm Y] getNet] getITerms] {
      if {![$term isOutputSignal]} {
        lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
      }
    }
    lappend gates $inst $pins
  }
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return {}
}

proc clock_input {inst} {
  set pin [$inst findITerm CLK]
  if {$pin == "NULL"} {
    set pin [$inst findITerm A]
  }
  return $pin
}

proc add_delay_buffer {gate master} {
  set block [ord::get_db_block]
  set clock_pin [clock_input $gate]
  set upper [$clock_pin getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_delay_$::delay_index]
  set net [odb::dbNet_create $block clknet_delay_$::delay_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $upper
  [$buffer findITerm Y] connect $net
  $clock_pin disconnect
  $clock_pin connect $net
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr ::delay_index
}

# Take away the delay buffer right ahead of a gate, if it drives the gate alone
proc remove_delay_buffer {gate} {
  set clock_pin [clock_input $gate]
  set net [$clock_pin getNet]
  set driver [net_driver $net]
  if {$driver == {} || ![string match clkbuf_delay_* [$driver getName]] || [llength [$net getITerms]] != 2} {
    return 0
  }
  set upper [[$driver findITerm A] getNet]
  $clock_pin disconnect
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  $clock_pin connect $upper
  return 1
}

proc add_delay {gate delay} {
  set count 0
  foreach {master step} $::delay_cells {
    while {$delay > $step / 2} {
      add_delay_buffer $gate $master
      set delay [expr {$delay - $step}]
      incr count
    }
  }
  return $count
}

# Delay cell with its delay at the slow corner driving one gate, in ps, measured again in every pass
set delay_cells {BUFx2_ASAP7_75t_L 25.0}
set upper_loads 12

# Aim above the free registers' mean, since a late group can seldom be made earlier
set target_shift 12.0
set delay_index 0

# Trim the gated groups with delay buffers
for {set pass 1} {$pass <= 4} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  if {$pass == 1} {
    set target [expr {[mean_arrival $free_pins] + $target_shift}]
  }

  # Measure the delay cells already placed
  set measured [dict create]
  foreach inst [$block getInsts] {
    if {[string match clkbuf_delay_* [$inst getName]]} {
      set delay [expr {[mean_arrival [list "[$inst getName]/Y"]] - [mean_arrival [list "[$inst getName]/A"]]}]
      dict lappend measured [[$inst getMaster] getName] $delay
    }
  }
  set calibrated {}
  foreach {master delay} $delay_cells {
    if {[dict exists $measured $master]} {
      set delays [dict get $measured $master]
      set delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }
    lappend calibrated $master $delay
  }
  set delay_cells $calibrated
  set balance_tolerance [expr {[lindex $delay_cells end] / 2}]
  set added 0
  set removed 0
  set moved 0
  set offsets {}
  foreach {gate pins} $gates {
    set offset [expr {[mean_arrival $pins] - $target}]
    lappend offsets $offset
    if {$offset < -$balance_tolerance} {
      incr added [add_delay $gate [expr {-$offset}]]
    } elseif {$offset > $balance_tolerance && ![remove_delay_buffer $gate]} {
      set clock_pin [$gate findITerm CLK]
      if {$clock_pin == "NULL"} {
        continue
      }
      set driver [net_driver [$clock_pin getNet]]
      if {$driver != {} && [string match clkbuf* [$driver getName]]} {
        set upper [[$driver findITerm A] getNet]
        if {[llength [$upper getITerms]] < $upper_loads} {
          $clock_pin disconnect
          $clock_pin connect $upper
          incr moved
        }
      }
    } elseif {$offset > $balance_tolerance} {
      incr removed
    }
  }
  puts "delay cells: $delay_cells"
  puts [format "balance pass %d: free flops at %.1f ps, gates from %+.1f to %+.1f ps, %d delay buffers added, %d removed, %d gates moved up" \
    $pass $target [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $added $removed $moved]
  if {$added == 0 && $removed == 0 && $moved == 0} {
    break
  }
}

# Repair long clock wires and legalize
estimate_parasitics -placement
repair_clock_nets
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Time with propagated clocks and budgets at the tree's arrival
set ::clock_tree_built 1
read_sdc $::env(PLACE_SDC)

# Report the tree
report_corner_summary "clock tree"
catch {foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "clock tree: %s corner setup total negative slack %.1f ps, hold total negative slack %.1f ps" $corner \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
puts "clock tree: setup violating endpoints [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
} message
puts $message
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -clocks clk
report_clock_latency -clocks reg_clk
set counts [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|delaybuf|clkload)} [$inst getName]]} {
    dict incr counts [[$inst getMaster] getName]
  }
}
dict for {master count} $counts {
  puts "clock cells $master: $count"
}

global_connect
check_supplies
write_stage 4_1_cts.odb
