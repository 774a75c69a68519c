# Routed layout with the outline, named macros, pin sides and port groups drawn over it
# Usage: make layout-picture LAYOUT_DB=final.odb, which saves the layout here and draws the rest with
# scripts/layout_picture.py

# List the outline, macros and ports
source [file join [file dirname [info script]] floorplan_picture.tcl]

# Save the layout over the die and a margin for the port labels
set margin 16.0
set per_um [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / $per_um - $margin}] [expr {[$die yMin] / $per_um - $margin}] \
  [expr {[$die xMax] / $per_um + $margin}] [expr {[$die yMax] / $per_um + $margin}]]
save_image -area $area -width 1000 $::env(GSU_LAYOUT_RAW)

# Tell the drawing where the image lies
set out [open $::env(GSU_FLOORPLAN) a]
puts $out "image $area"
close $out
puts "layout_picture: wrote $::env(GSU_LAYOUT_RAW)"
