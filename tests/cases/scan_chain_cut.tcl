# Bad input for the floorplan check: cut chain 5 at its 200th flop

set chain_flops {}
set net [[[ord::get_db_block] findBTerm {scan_in[5]}] getNet]
for {set step 0} {$step < 200} {incr step} {
  set next {}
  set buffer {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    if {[[$term getMTerm] getName] == "SI"} {
      set next [$term getInst]
    } elseif {[[$term getMTerm] getName] == "A"} {
      set buffer [$term getInst]
    }
  }

  # Step through the port buffer and any repair buffer on the link
  if {$next == {} && $buffer != {}} {
    set net [[$buffer findITerm Y] getNet]
    incr step -1
    continue
  }
  if {$next == {}} {
    break
  }
  set net [[$next findITerm QN] getNet]
}
puts "cutting the scan input of [$next getName]"
[$next findITerm SI] disconnect
