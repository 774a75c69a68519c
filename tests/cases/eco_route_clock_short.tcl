# Test input of make respin-route-bad, sourced by the ECO route check after each routing round
# It gives the last net of the routed wiring a stray M2 wire laid over an M2 wire of a clock net: a short that
# no held signal net can mend. The check must answer the first round with a keep-out and, since the stray wire
# comes back in every round, fail the stage when the rounds are spent.
set case_block [ord::get_db_block]
set case_segment {}
set case_clocks [lsort [lmap case_net [$case_block getNets] {
  expr {[$case_net getSigType] eq "CLOCK" && [$case_net getWire] ne "NULL" ? [$case_net getName] : [continue]}
}]]
set case_decoder [odb::new_dbWireDecoder]
foreach case_name $case_clocks {
  $case_decoder begin [[$case_block findNet $case_name] getWire]
  set case_layer {}
  set case_points {}
  while {[set case_op [$case_decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$case_op == $odb::dbWireDecoder_PATH || $case_op == $odb::dbWireDecoder_JUNCTION ||
        $case_op == $odb::dbWireDecoder_SHORT} {
      set case_layer [[$case_decoder getLayer] getName]
      set case_points {}
    } elseif {$case_op == $odb::dbWireDecoder_POINT && $case_layer eq "M2"} {
      lappend case_points [$case_decoder getPoint]
      if {[llength $case_points] == 2} {
        lassign $case_points case_a case_b
        if {[lindex $case_a 1] == [lindex $case_b 1] && [lindex $case_a 0] != [lindex $case_b 0]} {
          set case_segment [list $case_name {*}$case_a {*}$case_b]
          break
        }
        set case_points [list $case_b]
      }
    } elseif {$case_op != $odb::dbWireDecoder_POINT} {
      # A via moves the path to another layer, and a patch or an extended point ends the straight run
      set case_layer {}
      set case_points {}
    }
  }
  if {$case_segment ne {}} {
    break
  }
}
if {$case_segment eq {}} {
  error "test case: no clock net has a horizontal M2 segment"
}
lassign $case_segment case_name case_x1 case_y1 case_x2 case_y2
set case_file [open $route_dir/wires.txt a]
puts $case_file [list path M2 ROUTED]
puts $case_file [list point 900001 $case_x1 $case_y1]
puts $case_file [list point 900002 $case_x2 $case_y2]
close $case_file
puts "test case: stray M2 wire of the last routed net over $case_name from ($case_x1, $case_y1) to ($case_x2, $case_y2)"
