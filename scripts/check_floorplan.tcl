# GSU floorplan and scan check

source [file dirname [info script]]/../flow/stages/load.tcl

set database [stage_path 3_5_stitch.odb]
if {[info exists ::env(CHECK_FLOORPLAN_DB)]} {
  set database $::env(CHECK_FLOORPLAN_DB)
}
puts "checking $database against the floorplan and scan targets"
read_db $database
set block [ord::get_db_block]
if {[info exists ::env(CHECK_FLOORPLAN_EDIT)]} {
  puts "applying $::env(CHECK_FLOORPLAN_EDIT)"
  source $::env(CHECK_FLOORPLAN_EDIT)
}
set fp [outline]
dict with fp {}

set failures 0
proc verdict {item ok detail} {
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

# Utilization over the L, with taps, spares and repair buffers, must stay in the band set for placement
# Fillers only close the rows after routing, so they count as free area
proc is_filler {master} {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}
set filler_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_filler $master]} {
    set filler_area [expr {$filler_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_l [expr {($core_urx - $core_llx) * ($core_ury - $core_lly) - ($core_urx - $core_notch_x) * ($core_ury - $core_notch_y)}]
lassign $utilization_band low high
set used [expr {[l_utilization] - $filler_area / $core_l}]
verdict utilization [expr {$used >= $low && $used <= $high}] \
  [format "%.1f%% over the L, band %.0f%% to %.0f%%" [expr {100 * $used}] [expr {100 * $low}] [expr {100 * $high}]]

# Macros out of the inner-corner keep-out
set macros {}
set intruders {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[um [$box xMin]] < $core_notch_x + $corner_keepout && [um [$box xMax]] > $core_notch_x - $corner_keepout &&
      [um [$box yMin]] < $core_notch_y + $corner_keepout && [um [$box yMax]] > $core_notch_y - $corner_keepout} {
    lappend intruders [$inst getName]
  }
}
verdict keep-out [expr {[llength $intruders] == 0}] \
  "[llength $intruders] of [llength $macros] macros within $corner_keepout um of the inner corner $intruders"

# Macro orientation by master, in instance name order
set wrong {}
foreach master [dict keys $macro_orientations] {
  set index 0
  foreach name [macros_of $master] {
    set expected [planned_orientation $master $index]
    set actual [[$block findInst $name] getOrient]
    if {$actual != $expected} {
      lappend wrong "$name $actual (planned $expected)"
    }
    incr index
  }
}
verdict orientation [expr {[llength $wrong] == 0}] "[llength $macros] macros, [llength $wrong] turned: $wrong"

# Pins on their planned edge and span
proc pin_edge {box} {
  global die_x die_y notch_x notch_y
  set lx [um [$box xMin]]
  set ly [um [$box yMin]]
  set ux [um [$box xMax]]
  set uy [um [$box yMax]]
  set x [expr {($lx + $ux) / 2}]
  set y [expr {($ly + $uy) / 2}]
  if {$lx < 0.001} {
    return [list west [expr {$y / $die_y}]]
  }
  if {$ly < 0.001} {
    return [list south [expr {$x / $die_x}]]
  }
  if {abs($ux - $notch_x) < 0.001 && $y > $notch_y} {
    return [list notch_west [expr {($y - $notch_y) / ($die_y - $notch_y)}]]
  }
  if {abs($uy - $notch_y) < 0.001 && $x > $notch_x} {
    return [list notch_south [expr {($x - $notch_x) / ($die_x - $notch_x)}]]
  }
  return [list elsewhere 0]
}
set misplaced {}
set placed_pins 0
set edge_counts [dict create]
foreach {label patterns edge span} $pin_plan {
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set term [$block findBTerm [get_full_name $port]]
      set pins [$term getBPins]
      if {[llength $pins] == 0} {
        lappend misplaced "[$term getName] unplaced"
        continue
      }
      lassign [pin_edge [[lindex $pins 0] getBBox]] actual position
      dict incr edge_counts $actual
      incr placed_pins
      if {$actual != $edge || ($span != "macro_gap" && ($position < [lindex $span 0] - 0.001 || $position > [lindex $span 1] + 0.001))} {
        lappend misplaced "[$term getName] on $actual at [format %.2f $position]"
      }
    }
  }
}
verdict pins [expr {[llength $misplaced] == 0}] \
  "$placed_pins pins, by edge [dict get $edge_counts], [llength $misplaced] off their side [lrange $misplaced 0 9]"

# Routing layers and every pin and supply shape at or below the top layer
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer_limit] getRoutingLevel]
set high_shapes 0
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via == "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
set stored [$block getMaxRoutingLayer]
set settings_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
verdict layers [expr {$high_shapes == 0 && $settings_level <= $top_level && $stored <= $top_level}] \
  "flow routes $min_routing_layer to $max_routing_layer, database limit level $stored, $high_shapes pin or supply shapes above $top_layer_limit"

# Every flop but the reset synchronizers is a scan flop
set plain {}
set scan_flops {}
set synchronizers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
  } elseif {[string match DFF* $master]} {
    if {[is_reset_sync [$inst getName]]} {
      incr synchronizers
    } else {
      lappend plain [$inst getName]
    }
  }
}
verdict scan-swap [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, $synchronizers reset synchronizer flops, [llength $plain] other plain flops [lrange $plain 0 4]"

# Trace each chain from its scan input, through buffers, inverters and lockup latches, to a scan output
proc next_scan_input {net} {
  set frontier [list $net]
  # Hold repair in shift can string a dozen buffers on one scan link, so the walk goes deep
  for {set depth 0} {$depth < 64 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$term getMTerm] getName] == "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|INV|HB|DLL|DHL)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      foreach term [$net getBTerms] {
        if {[string match scan_out* [$term getName]]} {
          return [list port $term]
        }
      }
    }
    set frontier $next
  }
  return {}
}
set chains {}
set chained 0
set chained_flops [dict create]
foreach term [lsort -dictionary -index 0 [lmap t [$block getBTerms] {list [$t getName] $t}]] {
  lassign $term name term
  if {![string match scan_in* $name] || [$term getNet] == "NULL"} {
    continue
  }
  set length 0
  set net [$term getNet]
  set end ""
  while 1 {
    set step [next_scan_input $net]
    if {$step == {}} {
      break
    }
    lassign $step kind object
    if {$kind == "port"} {
      set end [$object getName]
      break
    }
    incr length
    dict set chained_flops [$object getName] $name
    if {$length > 100000} {
      break
    }
    set net [[$object findITerm QN] getNet]
    if {$net == "NULL"} {
      break
    }
  }
  if {$length > 0} {
    lappend chains [list $name $length $end]
    incr chained $length
  }
}
if {[llength $chains] == 0} {
  verdict chains 0 "no chain is stitched ([llength $scan_flops] scan flops)"
} else {
  set longest 0
  set open 0
  foreach chain $chains {
    set longest [expr {max($longest, [lindex $chain 1])}]
    if {[lindex $chain 2] == ""} {
      incr open
    }
  }
  verdict chains [expr {[llength $chains] == $scan_chains && $longest <= $scan_chain_max && $open == 0 && $chained == [llength $scan_flops]}] \
    "[llength $chains] chains (planned $scan_chains), longest $longest flops (limit $scan_chain_max), $open without a scan output, $chained of [llength $scan_flops] scan flops chained"
}

# Spare flops hang on both clocks and sit in the chains
proc clock_port_of {net} {
  for {set depth 0} {$depth < 32 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
        foreach pin {CLK A} {
          set input [$driver findITerm $pin]
          if {$input != "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}
set spare_clocks [dict create clk 0 reg_clk 0]
set spare_unchained 0
foreach inst [$block getInsts] {
  if {![string match spare_*_flop* [$inst getName]]} {
    continue
  }
  set port [clock_port_of [[$inst findITerm CLK] getNet]]
  dict incr spare_clocks $port
  if {![dict exists $chained_flops [$inst getName]]} {
    incr spare_unchained
  }
}
verdict spare-flops [expr {[dict get $spare_clocks clk] > 0 && [dict get $spare_clocks reg_clk] > 0 && [dict size $spare_clocks] == 2 && $spare_unchained == 0}] \
  "spare flops by clock: $spare_clocks, $spare_unchained outside a chain"

# Spare area and reach
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] == $tap_master || [is_filler $master]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set groups [spare_groups]
lassign [farthest_from_spares [row_sample_points 2.0] $groups] worst worst_point
set share [expr {$spare_area / $cell_area}]
verdict spares [expr {$share >= $spare_share_min && $worst <= $spare_reach}] \
  [format "%d groups, %.2f%% of the cell area (at least %.1f%%), farthest row point %.1f um from a group (at most %.0f um)" \
    [llength $groups] [expr {100 * $share}] [expr {100 * $spare_share_min}] $worst $spare_reach]

# SLVT share of standard cells, taps and spares included, fillers left out
set slvt_cap 0.32
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_filler $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {$cells > 0 ? double($slvt) / $cells : 1.0}]
verdict slvt [expr {$cells > 0 && $slvt_share <= $slvt_cap}] \
  [format "%d of %d cells are SLVT, %.1f%% (at most %.0f%%)" $slvt $cells [expr {100 * $slvt_share}] [expr {100 * $slvt_cap}]]

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
