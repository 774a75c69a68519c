# GSU B stepping metal-only ECO

set stage_dir [file dirname [info script]]
source $stage_dir/finish.tcl
source $stage_dir/eco_route.tcl
set base_dir $::env(RESPIN_BASE)
file mkdir [stage_path reports]

# Load the final A database with its extracted wires
set ::clock_tree_built 1
read_corner_liberty
read_db $base_dir/6_final.odb
read_sdc $::env(PLACE_SDC)
set block [ord::get_db_block]
read_spef -corner slow $base_dir/6_final.spef
read_spef -corner fast $base_dir/6_final.spef

# Time the A stepping, with the constraints read again so that port budgets count from the extracted clock
read_sdc $::env(PLACE_SDC)
report_corner_summary "A stepping"
set rdata_pin [get_pins {u_regs.acc_rdata\[2\]$_SDFFCE_PP0P_/D}]
report_checks -to $rdata_pin -scenes slow -path_delay max -format end
report_checks -to $rdata_pin -scenes fast -path_delay min -format end
set instance_count [llength [$block getInsts]]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name not found"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  return $net
}

# Return the instance driving a net, checked against the expected master
proc driver {net master_pattern} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set inst [$term getInst]
      if {![string match $master_pattern [[$inst getMaster] getName]]} {
        error "[$net getName] is driven by [[$inst getMaster] getName], not $master_pattern"
      }
      return $inst
    }
  }
  error "[$net getName] has no driver"
}

proc is_spare_tie {net} {
  return [expr {$net ne "NULL" && [regexp {^spare_\d+_tie\d+$} [$net getName]]}]
}

# Follow a clock net up through its buffers to the port
proc clock_port {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        foreach input [[$term getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set source [$input getNet]
            break
          }
        }
      }
    }
    if {$source eq {}} {
      return {}
    }
    set net $source
  }
  return {}
}

# A spare is free while every input sits on a spare tie net and no output has a net
proc is_free_spare {inst} {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$term getMTerm] getName]
    set net [$term getNet]
    if {[$term isOutputSignal]} {
      if {[[$inst getMaster] isSequential] || $net eq "NULL"} {
        continue
      }
      return 0
    }
    if {[[$inst getMaster] isSequential] && $pin ne "D"} {
      continue
    }
    if {![is_spare_tie $net]} {
      return 0
    }
  }
  return 1
}

# Pick the free spare of a master nearest to a point, at most once each
# A spare tie-low can drive more loads, so it counts as free while it ties its own set.
set used_spares {}
proc nearest_spare {master point {clock {}}} {
  set tie [string match TIE* $master]
  lassign $point x y
  set best {}
  set best_distance 1e30
  foreach inst [$::block getInsts] {
    if {![regexp {^spare_\d+_} [$inst getName]] || [[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[lsearch -exact $::used_spares [$inst getName]] >= 0 || (!$tie && ![is_free_spare $inst])} {
      continue
    }
    if {$clock ne {} && [clock_port [pin_net $inst CLK]] ne $clock} {
      continue
    }
    lassign [center $inst] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "no free spare $master left"
  }
  lappend ::used_spares [$best getName]
  puts [format "spare %s (%s) at %.3f %.3f, %.1f um from its anchor" [$best getName] $master \
    {*}[lmap v [center $best] {um $v}] [um $best_distance]]
  return $best
}

# Move one pin to a net, lifting dont_touch from the cell and both nets for the edit
set touched_nets {}
proc rewire {inst pin net} {
  set term [$inst findITerm $pin]
  set old [$term getNet]
  set keep_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set nets [lsearch -all -inline -not -exact [list $old $net] NULL]
  set keep_nets {}
  foreach n $nets {
    lappend keep_nets [$n isDoNotTouch]
    $n setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $term disconnect
  }
  if {$net ne "NULL"} {
    $term connect $net
  }
  foreach n $nets keep $keep_nets {
    $n setDoNotTouch $keep
    if {[lsearch -exact $::touched_nets [$n getName]] < 0} {
      lappend ::touched_nets [$n getName]
    }
  }
  $inst setDoNotTouch $keep_inst
  puts "  [$inst getName]/$pin: [expr {$old eq "NULL" ? "-" : [$old getName]}] -> [expr {$net eq "NULL" ? "-" : [$net getName]}]"
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# Find the A logic the changes attach to
# The read path and the reset are found through the cells that form STATUS bit 1, so the names of
# buffers that repair added do not matter. Each step is checked against the expected cell.
set merge_gate [find_inst u_match.u_wi_merge_gate]
set merge_enable [pin_net $merge_gate B]
driver $merge_enable TIEHI*

set clear_gate [find_inst u_regs.u_status_clear_gate]
set status_clear [pin_net $clear_gate Y]
set status_write [pin_net $clear_gate A]
set status_flop [find_inst {u_regs.status\[1\]$_SDFF_PP0_}]
set event_flop [find_inst {u_regs.event_q\[3\]$_SDFF_PP0_}]
set event_n [pin_net $event_flop QN]
set rdata_flop [find_inst {u_regs.acc_rdata\[2\]$_SDFFCE_PP0P_}]
set rdata_next [pin_net $rdata_flop D]

# Reset: the NOR input of status bit 1's next state, ~rst & (set | hold)
set status_next_gate [driver [pin_net $status_flop D] AOI21*]
set reset [pin_net $status_next_gate B]

# STATUS address decode: the third OR input of status_write = acc_valid & acc_write & (addr == STATUS)
set write_decode [driver [pin_net [driver $status_write INV*] A] OR3*]
set status_miss [pin_net $write_decode C]

# Read strobe: acc_valid & ~acc_write & ~read_error, which gates bit 1 of the read word
set rdata1_flop [find_inst {u_regs.acc_rdata\[1\]$_SDFFCE_PP0P_}]
set rdata1_gate [driver [pin_net $rdata1_flop D] AO22*]
set read_strobe [pin_net $rdata1_gate B1]
driver $read_strobe AND3*
puts "reset [$reset getName], STATUS miss [$status_miss getName], read strobe [$read_strobe getName]"

# Change (a): take the merge gate's enable from the nearest spare tie-low
# The kept tie-high stays on its own net with no load. With its output left unconnected, the frozen check
# counts it as a removed cell.
puts "change (a)"
set tie_low [nearest_spare $tie_low_master [center $merge_gate]]
rewire $merge_gate B [pin_net $tie_low L]

# Change (b): STATUS bit 2 on the nearest free spare flop of the clk tree
# next = ~rst & (event_q[3] | (bit & ~status_clear_reserved)), and the bit joins read word bit 2 on a STATUS read.
# The spare flop gives only QN, which both terms take as ~bit. Scan keeps its SI, SE and QN to the next SI.
puts "change (b)"
set flop [nearest_spare SDFHx1_ASAP7_75t_L [center $status_flop] clk]
set bit_n [pin_net $flop QN]

set hold_nor [nearest_spare NOR2x1_ASAP7_75t_R [center $flop]]
set hold_inv [nearest_spare INVx2_ASAP7_75t_R [center $flop]]
set next_aoi [nearest_spare AOI21x1_ASAP7_75t_R [center $flop]]
set hold [new_net eco_b_status_hold]
set hold_n [new_net eco_b_status_hold_n]
set next [new_net eco_b_status_next]
rewire $hold_nor A $bit_n
rewire $hold_nor B $status_clear
rewire $hold_nor Y $hold
rewire $hold_inv A $hold
rewire $hold_inv Y $hold_n
rewire $next_aoi A1 $event_n
rewire $next_aoi A2 $hold_n
rewire $next_aoi B $reset
rewire $next_aoi Y $next
rewire $flop D $next

# Read word bit 2 = old term | (read strobe & bit & STATUS hit)
set read_nor [nearest_spare NOR2x1_ASAP7_75t_R [center $rdata_flop]]
set read_aoi [nearest_spare AOI21x1_ASAP7_75t_R [center $rdata_flop]]
set read_inv [nearest_spare INVx2_ASAP7_75t_R [center $rdata_flop]]
set status_read [new_net eco_b_status_read]
set rdata_n [new_net eco_b_rdata_n]
set rdata_new [new_net eco_b_rdata_next]
rewire $read_nor A $bit_n
rewire $read_nor B $status_miss
rewire $read_nor Y $status_read
rewire $read_aoi A1 $read_strobe
rewire $read_aoi A2 $status_read
rewire $read_aoi B $rdata_next
rewire $read_aoi Y $rdata_n
rewire $read_inv A $rdata_n
rewire $read_inv Y $rdata_new
rewire $rdata_flop D $rdata_new
puts "spares used: [llength $used_spares] ([join $used_spares {, }])"

# Reroute the touched nets with every other net's wiring held, and check the rules around them
# Up to 8 check rounds: run 13's respin left 3 violations at touched nets after the default 3 (16, 54, then 3, as
# held neighbours joined), run 14's needed all of 6 (5, 25, 8, 4, 1, 0), and a clean rebuild of release 1.0
# stopped after 2 on a violation with a clock wire, which keep-outs now handle. The stage fails if any remain.
set touched_nets [eco_route $touched_nets [stage_path eco_b_route] [stage_path reports/route_drc_eco_b.rpt] 8]
puts "touched nets: [llength $touched_nets]"

# Fill any gap, which should find none, and connect the supplies
set filler_masters {}
foreach vt $vt_flavors {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_masters
check_placement -verbose
global_connect
check_supplies
if {[llength [$block getInsts]] != $instance_count} {
  error "instance count changed from $instance_count to [llength [$block getInsts]]"
}

# Write the views the GDS and sign-off read
write_stage 6_final.odb
write_def [stage_path 6_final.def]
write_verilog [stage_path 6_final.v]
write_verilog -remove_cells [list $tap_master {*}$filler_masters] [stage_path 6_final_logic.v]

# Extract the written database in a separate process, as the A stages do, then time it
exec env EXTRACT_DB=6_final.odb EXTRACT_SPEF=6_final.spef \
  openroad -no_init -exit [file join $stage_dir extract.tcl] >@ stdout 2>@ stderr
read_spef -corner slow [stage_path 6_final.spef]
read_spef -corner fast [stage_path 6_final.spef]
read_sdc $::env(PLACE_SDC)
report_corner_summary "B stepping"
report_tns -digits 1
foreach pin [list $rdata_pin [get_pins [$flop getName]/D]] {
  report_checks -to $pin -scenes slow -path_delay max -format end
  report_checks -to $pin -scenes fast -path_delay min -format end
  report_checks -to $pin -scenes slow -path_delay max
}
