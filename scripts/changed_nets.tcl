# Which of the respin's touched nets have wiring that differs from the A stepping's
# Usage: openroad -no_init -exit scripts/changed_nets.tcl with CHANGED_BASE_DB (the final A database),
# CHANGED_DB (the B database), CHANGED_TOUCHED (the respin's touched-net list) and CHANGED_OUT set.
# The route check can name a held neighbour that the router then puts back on the same tracks. Sign-off's
# frozen check fails on an except name that matches no change, so only the nets whose shapes differ are
# written (wire_shapes below). A net in only one of the databases counts as changed; one in neither stops the script.

# The net's wiring as an order-free set of shapes: wire segments on a track joined where they meet or
# overlap, vias at their points, extended points and patches. The router can write the same wires in another
# order or with other split points (run 14: _025893_ held its three segments and four vias, in a new order),
# and that is no change of the layout.
proc wire_shapes {block name} {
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
  set shapes {}
  set tracks [dict create]
  set layer ""
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$op == $odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
      } else {
        set point [lrange [$decoder getPoint_ext] 0 1]
        lappend shapes [list ext $layer {*}[$decoder getPoint_ext]]
      }
      if {[llength $last] == 2 && $last ne $point} {
        lassign $last x1 y1
        lassign $point x2 y2
        if {$y1 == $y2} {
          dict lappend tracks [list $layer h $y1] [list [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]]
        } elseif {$x1 == $x2} {
          dict lappend tracks [list $layer v $x1] [list [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
        } else {
          lappend shapes [list diagonal $layer {*}$last {*}$point]
        }
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      lappend shapes [list via [$via getName] {*}$last]
      set bottom [[$via getBottomLayer] getName]
      set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # A patch's four offsets follow its junction in the wire's data
      set id [$decoder getJunctionId]
      set patch [list patch $layer {*}$last]
      foreach offset {0 1 2 3} {
        lappend patch [$wire getData [expr {$id + $offset}]]
      }
      lappend shapes $patch
    }
  }
  # Join the segments of one track where they meet or overlap
  dict for {track spans} $tracks {
    set joined {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {[llength $joined] > 0 && $low <= [lindex $joined end 1]} {
        lset joined end 1 [expr {max($high, [lindex $joined end 1])}]
      } else {
        lappend joined [list $low $high]
      }
    }
    foreach span $joined {
      lappend shapes [list segment {*}$track {*}$span]
    }
  }
  return [lsort -unique $shapes]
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
  if {[wire_shapes $base_block $name] ne [wire_shapes $block $name]} {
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
