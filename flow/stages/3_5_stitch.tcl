# GSU scan chain stitching

source [file dirname [info script]]/finish.tcl
load_finish_stage 3_4_place.odb
set block [ord::get_db_block]

# Trace a clock pin's net back through clock gates and buffers to its port
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver == {}} {
      return {}
    }
    set input [$driver findITerm CLK]
    if {$input == "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input == "NULL" || [$input getNet] == "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# Collect the scan flops of each clock, spares included
set domains [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    error "scan flop [$inst getName] is clocked from '$root'"
  }
  set box [$inst getBBox]
  dict lappend domains $root [list $inst [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
dict for {clock flops} $domains {
  puts "scan flops on $clock: [llength $flops]"
}

# Order a group from its south end up one half and back down the other
# Each chain then starts and ends near the south edge, where the scan pins are.
proc serpentine {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -real -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $up $down]
}

# Split the clk flops into strips of equal count from west to east
set clk_chains [expr {$scan_chains - 1}]
set clk_flops [lsort -real -index 1 [dict get $domains clk]]
set count [llength $clk_flops]
set chains {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $count / $clk_chains}]
  set last [expr {($chain + 1) * $count / $clk_chains - 1}]
  lappend chains [list clk [serpentine [lrange $clk_flops $first $last]]]
}
lappend chains [list reg_clk [serpentine [dict get $domains reg_clk]]]

# Keep a synchronizer's first stage off the end of a chain, where the scan output would sample it
proc is_sync_first_stage {inst} {
  return [string match *_sync.first_stage* [$inst getName]]
}
set fixed_chains {}
foreach entry $chains {
  lassign $entry clock flops
  set position [expr {[llength $flops] - 1}]
  while {$position > 0 && [is_sync_first_stage [lindex $flops $position 0]]} {
    incr position -1
  }
  if {$position != [llength $flops] - 1} {
    set last [lindex $flops end]
    lset flops end [lindex $flops $position]
    lset flops $position $last
  }
  if {[llength $flops] > $scan_chain_max} {
    error "a $clock chain holds [llength $flops] flops, over $scan_chain_max"
  }
  lappend fixed_chains [list $clock $flops]
}
set chains $fixed_chains

# Return the net on a flop's QN, creating one where QN is unloaded
proc output_net {inst} {
  set term [$inst findITerm QN]
  if {[$term getNet] == "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_scan_qn]
    $term connect $net
  }
  return [$term getNet]
}

# Remove buffers and ties left driving nothing, visiting the nets by name
# Tcl names a database object by its address, so sorting the handles themselves gives an order that follows
# the address space of the run. The cells destroyed here free database ids that later cells take, in the order
# of destruction, and the clock tree, legalization and repair visit cells by id: an order by address gave two
# runs from the same placed database different layouts from the clock tree on. A net already removed in a pass
# is skipped by name in the next.
proc sweep_dangling {names} {
  set removed 0
  set names [lsort -unique $names]
  while {[llength $names] > 0} {
    set next {}
    foreach name $names {
      set net [$::block findNet $name]
      if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set loads 0
      set drivers {}
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          lappend drivers [$term getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0} {
        continue
      }
      foreach driver $drivers {
        if {![regexp {^(BUF|TIELO|TIEHI|INV)} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
          continue
        }
        foreach term [$driver getITerms] {
          if {[$term isInputSignal] && [$term getNet] != "NULL"} {
            lappend next [[$term getNet] getName]
          }
        }
        odb::dbInst_destroy $driver
        incr removed
      }
      odb::dbNet_destroy $net
    }
    set names [lsort -unique $next]
  }
  return $removed
}

# Stitch each chain from scan_in through QN to SI, ending on the scan_out port's buffer
set old_nets {}
set chain 0
set report [open [stage_path scan_chains.txt] w]
puts $report "# Written by flow/stages/3_5_stitch.tcl: chain clock length scan_in scan_out, then chain position flop"
foreach entry $chains {
  lassign $entry clock flops
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set in_net [$scan_in getNet]
  if {$in_net == "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }

  puts $report "chain $chain $clock [llength $flops] scan_in\[$chain\] scan_out\[$chain\]"
  set previous $in_net
  set position 0
  foreach flop $flops {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old != "NULL" && [$old isDoNotTouch]} {
      $old setDoNotTouch 0
      $si disconnect
      $old setDoNotTouch 1
    } elseif {$old != "NULL"} {
      lappend old_nets $old
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst]
    puts $report "$chain $position [$inst getName]"
    incr position
  }

  # The port's own buffer now takes the last flop instead of the tied-low net
  set port_net [$scan_out getNet]
  set port_buffer {}
  foreach term [$port_net getITerms] {
    if {[$term isOutputSignal]} {
      set port_buffer [$term getInst]
    }
  }
  if {$port_buffer == {}} {
    error "scan_out\[$chain\] has no driving buffer"
  }
  set buffer_input [$port_buffer findITerm A]
  lappend old_nets [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  puts [format "chain %2d on %-7s %3d flops, last %s" $chain $clock [llength $flops] [[lindex $flops end 0] getName]]
  incr chain
}
close $report

# Remove the temporary scan input ties and the constant drivers of the scan outputs
set removed [sweep_dangling [lmap net $old_nets {$net getName}]]
puts "dangling ties and buffers removed: $removed"
set left 0
foreach inst [$block getInsts] {
  if {[string match scan_tie_* [$inst getName]]} {
    incr left
  }
}
if {$left > 0} {
  error "$left scan input ties still drive a scan flop"
}

# Buffer each scan input at its pin
# The ports were buffered before the chains existed, so every scan input would reach its first flop on a bare wire.
set scan_in_buffers 0
set microns [$block getDbUnitsPerMicron]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name "scan_in_buffer_$chain" -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]]
  incr scan_in_buffers
}
puts "scan input buffers: $scan_in_buffers"
detailed_placement
check_placement -verbose

# Check every scan flop is in a chain
set unstitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SI] getNet]
    if {$net == "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      incr unstitched
    }
  }
}
puts "scan flops outside a chain: $unstitched"
if {$unstitched > 0} {
  error "$unstitched scan flops have no scan input"
}

global_connect
check_supplies
write_verilog [stage_path 3_5_stitch.v]
write_stage 3_5_stitch.odb
