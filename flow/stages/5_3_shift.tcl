# GSU scan enable hold in shift on the routed database

source [file dirname [info script]]/finish.tcl
set ::clock_tree_built 1
read_corner_liberty
read_db [stage_path 5_3_eco.odb]
set block [ord::get_db_block]
read_spef -corner slow [stage_path 5_3_eco.spef]
read_spef -corner fast [stage_path 5_3_eco.spef]
read_sdc $::env(SHIFT_SDC)
report_corner_summary "shift, routed"

# Slow the scan enable tree on its short branches
# scan_en is budgeted against reg_clk too, whose tree arrives about 175 ps before clk's, and the routed wires
# left some leaves of the tree a few picoseconds short at the clk flops (run 08: -9.4 ps at FF). Each tree
# buffer on a shift hold path short of the target goes one threshold slower. Shift setup has over 1.5 ns of
# room, func holds scan_en by case analysis, and the thresholds share one layout, so no wire moves and the
# extracted parasitics stay valid.
set shift_hold_target 7.0
for {set round 1} {$round <= 4} {incr round} {
  set buffers [dict create]
  foreach scene {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $shift_hold_target] {
      foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[string match scan_enable_level* [$inst getName]]} {
          dict set buffers [$inst getName] 1
        }
      }
    }
  }
  set swaps 0
  foreach name [dict keys $buffers] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $master] && ![string match *_ASAP7_75t_SL $master]} {
      continue
    }
    set slower [string map {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} $master]
    $inst setDoNotTouch 0
    replace_cell [get_cells $name] $slower
    $inst setDoNotTouch 1
    incr swaps
  }
  sta::delays_invalid
  puts "shift hold round $round: $swaps scan enable tree buffers one threshold slower"
  report_corner_summary "shift hold round $round"
  if {$swaps == 0} {
    break
  }
}
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end

write_stage 5_3_shift.odb
