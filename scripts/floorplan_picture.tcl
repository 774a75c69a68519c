# Floorplan outline, macros and ports for the README picture

read_db $::env(GSU_DB)
set block [ord::get_db_block]

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set out [open $::env(GSU_FLOORPLAN) w]

# Write the outline polygon
set points {}
set polygon [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$polygon size]} {incr i} {
  set point [$polygon get $i]
  lappend points [um [$point getX]] [um [$point getY]]
}
puts $out "outline $points"

# Write each macro with the side its signal pins face
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_x 0.0
  set count 0
  foreach term [$inst getITerms] {
    lassign [$term getAvgXY] found x y
    if {$found && [[$term getMTerm] getSigType] == "SIGNAL"} {
      set pin_x [expr {$pin_x + $x}]
      incr count
    }
  }
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set side [expr {$count > 0 && $pin_x / $count > $middle ? "east" : "west"}]
  puts $out "macro [$inst getName] [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]] \
    [um [$box xMax]] [um [$box yMax]] $side"
}

# Write each port's pin centre and layer
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      puts $out "port [$term getName] [[$box getTechLayer] getName] [um $x] [um $y]"
    }
  }
}
close $out
puts "floorplan_picture: wrote $::env(GSU_FLOORPLAN)"
