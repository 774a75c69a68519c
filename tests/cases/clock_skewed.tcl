# One flop off the clock tree

# Pick the northmost flop on a tree buffer, far from the SRAMs
set chosen {}
set highest -1
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver == {} || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set y [lindex [$inst getLocation] 1]
  if {$y > $highest} {
    set highest $y
    set chosen $inst
  }
}

# Put four small buffers ahead of its clock pin, about 90 ps at the slow corner
set name [$chosen getName]
lassign [$chosen getLocation] x y
for {set i 0} {$i < 4} {incr i} {
  set net [get_nets [[[$chosen findITerm CLK] getNet] getName]]
  insert_buffer -net $net -load_pins [get_pins $name/CLK] -buffer_cell BUFx2_ASAP7_75t_R \
    -location [list [um $x] [um $y]] -buffer_name skewed_$i -net_name skewed_$i
}
puts "clock_skewed: four buffers ahead of $name/CLK"
