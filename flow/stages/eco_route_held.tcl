# GSU routed-database ECOs: route the touched nets around the held wiring, in a session of its own

source [file dirname [info script]]/load.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

set file [open $::env(ECO_NETS)]
set touched [lsort [split [string trim [read $file]] "\n"]]
close $file

# A patch's offsets from the current point follow its step in the wire data, since the decoder's getRect
# takes output arguments that Tcl cannot pass
proc patch {wire id} {
  return [lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}]
}

set decoder [odb::new_dbWireDecoder]

# Hold every other routed net as special wiring, which the routers keep as it is
# This run starts from the DEF, because the detailed router is known to stop on special wiring made after
# reading the .odb.
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set walker [odb::new_dbWirePathItr]
set held 0
set boxes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [lsearch -exact -sorted $touched [$net getName]] >= 0} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
  }

  # Add the router's patches, which the path walk leaves out
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_RECT} {
      lassign [$decoder getPoint] x y
      lassign [patch $wire [$decoder getJunctionId]] x1 y1 x2 y2
      odb::dbSBox_create $special [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
      incr boxes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held nets: $held with $boxes shapes, touched nets: [llength $touched]"

# Keep the touched nets out of the boxes where an earlier round left a violation that no held net can mend
set keepouts 0
set tech [[ord::get_db] getTech]
set file [open $::env(ECO_KEEPOUTS)]
foreach line [split [string trim [read $file]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name x1 y1 x2 y2
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "keep-out on unknown layer: $line"
  }
  odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
  incr keepouts
}
close $file
puts "keep-outs: $keepouts"

# Route the touched nets
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::min_clock_layer-$::max_routing_layer
foreach {layer adjustment} {M2 0.45 M3 0.35 M4 0.20 M5 0.15 M6 0.10 M7 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
file delete -force $::env(ECO_DRC)
detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter $::env(ECO_ITERATIONS) -verbose 1

# Name the held nets that remaining violations touch, for the next round to route as well
set blocking {}
if {[file exists $::env(ECO_DRC)]} {
  set file [open $::env(ECO_DRC)]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] eq "SIGNAL" && $name ni $blocking} {
      lappend blocking $name
    }
  }
  close $file
}
set file [open $::env(ECO_BLOCKING) w]
puts -nonewline $file [join $blocking "\n"]
close $file
puts "held nets in remaining violations: [llength $blocking] $blocking"

# Write each touched net's wiring as decoded steps, with junctions by their original numbers
set steps {}
foreach step {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE} {
  dict set steps [set odb::dbWireDecoder_$step] [string tolower $step]
}
set out [open $::env(ECO_WIRES) w]
set unrouted {}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
    continue
  }
  puts $out [list net $name]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch [dict get $steps $op] {
      path {
        set step [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      junction - short {
        set step [list [dict get $steps $op] [$decoder getJunctionValue] [$decoder getWireType]]
      }
      point {
        set step [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      }
      point_ext {
        set step [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      }
      tech_via {
        set step [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      }
      via {
        set step [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
      }
      rect {
        set step [list rect {*}[patch $wire [$decoder getJunctionId]]]
      }
      iterm {
        set term [$decoder getITerm]
        set step [list iterm [[$term getInst] getName] [[$term getMTerm] getName]]
      }
      bterm {
        set step [list bterm [[$decoder getBTerm] getName]]
      }
      default {
        error "net $name: wire step [dict get $steps $op] is not handled"
      }
    }
    puts $out $step
  }
}
close $out
if {[llength $unrouted] > 0} {
  error "touched nets left unrouted: $unrouted"
}
puts "wrote $::env(ECO_WIRES)"
