# Change (b) with 24 more spare buffers
# Sourced by scripts/eco_gates.tcl through ECO_GATES_EDIT, or run alone on ECO_DB, which it then overwrites

set alone [expr {![info exists block]}]
if {$alone} {
  read_db $::env(ECO_DB)
  set block [ord::get_db_block]
}

# Find the spare flop that the respin uses
set flop {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_flop} [$inst getName]] && ![regexp {^spare_\d+_tie} [[[$inst findITerm D] getNet] getName]]} {
    set flop $inst
  }
}
if {$flop eq {}} {
  error "eco_gates_over_limit: no used spare flop"
}
set flop_net [[$flop findITerm QN] getNet]
lassign [$flop getLocation] flop_x flop_y

# Hang the free spare buffers nearest to it on its output
set candidates {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_buf} [$inst getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
    lassign [$inst getLocation] x y
    lappend candidates [list $inst [expr {hypot($x - $flop_x, $y - $flop_y)}]]
  }
}
set count 0
foreach entry [lrange [lsort -real -index 1 $candidates] 0 23] {
  set inst [lindex $entry 0]
  set input [$inst findITerm A]
  set tie [$input getNet]
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  $input disconnect
  $input connect $flop_net
  $tie setDoNotTouch 1
  [$inst findITerm Y] connect [odb::dbNet_create $block "[$inst getName]_extra"]
  incr count
}
puts "eco_gates_over_limit: $count spare buffers added to [$flop getName]"

if {$alone} {
  write_db $::env(ECO_DB)
}
