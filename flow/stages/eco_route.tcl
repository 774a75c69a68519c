# GSU routed-database ECOs: reroute only the touched nets, hold every other wire, and check the result
#
# A plain incremental detailed_route on the routed database reroutes every net from its guide (track assignment
# over 627,000 wires, 18 GB, as long as the first route), which moves wires on all routing layers. Here the
# touched nets are routed in a session of their own (eco_route_held.tcl) that holds every other net's wiring as
# special wiring, and their wires are copied back step by step. That session's router does not check some rules
# (corner spacing among them) between its new wires and the held ones, so the copied result is checked by the
# router's own checker in a further session on the written database. A held signal net named in a remaining
# violation joins the touched nets for the next round. A violation that brings no such net (one with a clock
# or supply wire, which the ECO must not move, or one of a touched net alone) becomes a keep-out: the next
# round routes with a routing obstruction over the violation's box, grown by a pitch of its layer, so that the
# touched nets take another way there. The obstructions live only in the routing session and are not written.
# The stage fails when a violation at a touched net is left after the last round.

set eco_route_dir [file dirname [info script]]

# Copy one routed wiring file back into the database, step by step, and return the number of nets copied
proc eco_copy_wires {path} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set encoder [odb::new_dbWireEncoder]
  set junctions [dict create]
  set copied 0
  set file [open $path]
  while {[gets $file line] >= 0} {
    set fields [lassign $line step]
    switch $step {
      net {
        if {$copied > 0} {
          $encoder end
        }
        set net [$block findNet [lindex $fields 0]]
        if {$net eq "NULL"} {
          error "routed net [lindex $fields 0] is not in the database"
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        $encoder begin [odb::dbWire_create $net]
        set junctions [dict create]
        incr copied
      }
      path {
        $encoder newPath [$tech findLayer [lindex $fields 0]] [lindex $fields 1]
      }
      junction {
        $encoder newPath [dict get $junctions [lindex $fields 0]] [lindex $fields 1]
      }
      short {
        $encoder newPathShort [dict get $junctions [lindex $fields 0]] [lindex $fields 1]
      }
      point {
        lassign $fields id x y
        dict set junctions $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $fields id x y extension
        dict set junctions $id [$encoder addPoint $x $y $extension]
      }
      tech_via {
        dict set junctions [lindex $fields 0] [$encoder addTechVia [$tech findVia [lindex $fields 1]]]
      }
      via {
        set via [$block findVia [lindex $fields 1]]
        if {$via eq "NULL"} {
          error "via [lindex $fields 1] is not in the database"
        }
        dict set junctions [lindex $fields 0] [$encoder addVia $via]
      }
      rect {
        $encoder addRect {*}$fields
      }
      iterm {
        $encoder addITerm [[$block findInst [lindex $fields 0]] findITerm [lindex $fields 1]]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $fields 0]]
      }
      default {
        error "unknown wiring step $step"
      }
    }
  }
  if {$copied > 0} {
    $encoder end
  }
  close $file
  return $copied
}

# Bounding box of a net's routed points and pins, grown by a margin, in database units
proc eco_net_box {net margin} {
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    set box [[$term getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr {[lindex $xs 0] - $margin}] [expr {[lindex $ys 0] - $margin}] \
    [expr {[lindex $xs end] + $margin}] [expr {[lindex $ys end] + $margin}]]
}

# A violation's box in database units, grown by one pitch of its layer, as a keep-out line: layer x1 y1 x2 y2
proc eco_keepout {violation} {
  if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
      $violation match x1 y1 x2 y2 name]} {
    error "route check: no box in violation '$violation'"
  }
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $name]
  if {$layer eq "NULL"} {
    error "route check: unknown layer $name in violation '$violation'"
  }
  set dbu [$block getDbUnitsPerMicron]
  set grow [$layer getPitch]
  if {$grow <= 0} {
    set grow [expr {[$layer getSpacing] + [$layer getWidth]}]
  }
  return [list $name [expr {round($x1 * $dbu) - $grow}] [expr {round($y1 * $dbu) - $grow}] \
    [expr {round($x2 * $dbu) + $grow}] [expr {round($y2 * $dbu) + $grow}]]
}

# Read a route check report: violations at touched nets, violations elsewhere, the held signal nets named with a
# touched net, and a keep-out for each violation at a touched net that names no such net (not in known already)
proc eco_read_check {report touched_nets known path} {
  set block [ord::get_db_block]
  set joined {}
  set own 0
  set other 0
  set new_keepouts {}
  set violations [regexp -all -inline {violation type:[^\n]*\n[^\n]*srcs:[^\n]*\n[^\n]*bbox[^\n]*} $report]
  if {[regexp -all {violation type:} $report] != [llength $violations]} {
    error "route check: [regexp -all {violation type:} $report] violations in $path, [llength $violations] read"
  }
  foreach violation $violations {
    set names [lmap {match name} [regexp -all -inline {net:(\S+)} $violation] {set name}]
    set mine [lmap name $names {expr {[lsearch -exact -sorted $touched_nets $name] >= 0 ? $name : [continue]}}]
    if {[llength $mine] == 0} {
      incr other
      continue
    }
    incr own
    set partners 0
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && \
          [lsearch -exact -sorted $touched_nets $name] < 0} {
        incr partners
        if {$name ni $joined} {
          lappend joined $name
        }
      }
    }
    if {$partners == 0} {
      set keepout [eco_keepout $violation]
      if {$keepout ni $known && $keepout ni $new_keepouts} {
        lappend new_keepouts $keepout
      }
    }
  }
  return [list $own $other $joined $new_keepouts]
}

# Route the touched nets with every other wire held, copy them back and check them
# Returns the touched nets of the last round, which grow by the held nets that the router or the checker named.
# Stops with an error when a violation at a touched net remains after the last round.
proc eco_route {touched_nets route_dir drc_report {rounds 3}} {
  global eco_route_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[info exists ::env(ECO_ROUTE_ROUNDS)]} {
    set rounds $::env(ECO_ROUTE_ROUNDS)
    puts "ECO route: rounds limited to $rounds by ECO_ROUTE_ROUNDS"
  }
  file mkdir $route_dir
  set touched_nets [lsort -unique $touched_nets]
  set keepouts {}
  file delete -force $route_dir/keepouts.txt
  for {set round 1} {$round <= $rounds} {incr round} {
    foreach name $touched_nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }

    # Route; a held net that leaves a touched pin no legal access joins the touched nets for a longer try
    foreach iterations {16 64} {
      write_def $route_dir/unrouted.def
      set file [open $route_dir/touched_nets.txt w]
      puts $file [join $touched_nets "\n"]
      close $file
      set file [open $route_dir/keepouts.txt w]
      puts -nonewline $file [join $keepouts "\n"]
      close $file
      exec env ECO_DEF=$route_dir/unrouted.def ECO_NETS=$route_dir/touched_nets.txt ECO_ITERATIONS=$iterations \
        ECO_KEEPOUTS=$route_dir/keepouts.txt ECO_WIRES=$route_dir/wires.txt ECO_BLOCKING=$route_dir/blocking_nets.txt ECO_DRC=$drc_report \
        openroad -no_init -exit [file join $eco_route_dir eco_route_held.tcl] >@ stdout 2>@ stderr
      set file [open $route_dir/blocking_nets.txt]
      set blocking [split [string trim [read $file]] "\n"]
      close $file
      if {[llength $blocking] == 0 || $iterations == 64} {
        break
      }
      foreach name $blocking {
        odb::dbWire_destroy [[$block findNet $name] getWire]
        lappend touched_nets $name
      }
      set touched_nets [lsort -unique $touched_nets]
      puts "ECO route round $round: held nets routed again: $blocking"
    }
    # A test case may edit the routed wiring before it is copied back (make respin-route-bad)
    if {[info exists ::env(ECO_ROUTE_CASE)]} {
      puts "ECO route round $round: test case $::env(ECO_ROUTE_CASE) applied"
      source $::env(ECO_ROUTE_CASE)
    }
    puts "ECO route round $round: routed nets copied back: [eco_copy_wires $route_dir/wires.txt]"
    if {![design_is_routed]} {
      error "the design has unrouted nets"
    }

    # Check the rules around every touched net on the written database, in a session of its own
    set file [open $route_dir/check_boxes.txt w]
    foreach name $touched_nets {
      set box [eco_net_box [$block findNet $name] [expr {2 * $dbu}]]
      if {$box ne {}} {
        puts $file $box
      }
    }
    close $file
    odb::write_db [ord::get_db] $route_dir/check.odb
    file delete -force $route_dir/check.rpt
    exec env ECO_CHECK_DB=$route_dir/check.odb ECO_CHECK_BOXES=$route_dir/check_boxes.txt \
      ECO_CHECK_RPT=$route_dir/check.rpt \
      openroad -no_init -exit [file join $eco_route_dir eco_check.tcl] >@ stdout 2>@ stderr
    set file [open $route_dir/check.rpt]
    set report [read $file]
    close $file
    file copy -force $route_dir/check.rpt $route_dir/check_round$round.rpt

    # Each violation names its nets; one that touches a touched net brings its held signal partners in, and one
    # that brings none becomes a keep-out for the next round
    lassign [eco_read_check $report $touched_nets $keepouts $route_dir/check.rpt] own other joined new_keepouts
    puts "ECO route round $round: $own violations at touched nets, $other elsewhere in the checked boxes,\
      held nets joining: [llength $joined] $joined, new keep-outs: [llength $new_keepouts] $new_keepouts"
    if {$own == 0} {
      file delete -force $route_dir/check.odb
      return $touched_nets
    }
    if {$round == $rounds} {
      break
    }
    if {[llength $joined] == 0 && [llength $new_keepouts] == 0} {
      file delete -force $route_dir/check.odb
      error "ECO route round $round: $own violations at touched nets, and no held net or keep-out to change the\
        next round; see $route_dir/check_round$round.rpt"
    }
    set touched_nets [lsort -unique [concat $touched_nets $joined]]
    lappend keepouts {*}$new_keepouts
  }
  file delete -force $route_dir/check.odb
  error "ECO route: violations at touched nets remain after $rounds rounds, see $route_dir/check_round$rounds.rpt"
}
