# Spare gates used by each B stepping change
# Usage: openroad -no_init -exit scripts/eco_gates.tcl, with ECO_BASE_DB, ECO_DB, ECO_TABLE and optionally
# ECO_PNG or ECO_GATES_EDIT, a script that edits the B database first

# Picture the used spares, in a child OpenROAD process with the GUI
# An offscreen GUI run always exits with status 0, so the count itself runs in batch and starts this one.
if {[info exists ::env(ECO_PICTURE_LIST)]} {
  read_db $::env(ECO_DB)
  foreach controls {Nets/* Instances/StdCells/* Instances/Physical/*} {
    gui::set_display_controls $controls visible false
  }

  # Highlight each spare and label each group of them by change
  set clusters [dict create]
  set file [open $::env(ECO_PICTURE_LIST)]
  while {[gets $file line] >= 0} {
    lassign $line name change group x y
    gui::highlight_inst $name $group
    regexp {^(spare_\d+)_(.*)$} $name -> spare_group kind
    dict lappend clusters "($change) $spare_group" [list $kind $x $y]
  }
  close $file
  dict for {label members} $clusters {
    set kinds [lmap member $members {lindex $member 0}]
    set x [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
    set y [tcl::mathfunc::max {*}[lmap member $members {lindex $member 2}]]
    gui::add_label $x [expr {$y + 1.5}] "$label: [join $kinds {, }]"
  }
  set die [[ord::get_db_block] getDieArea]
  set per_um [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / $per_um}}] \
    -resolution 0.1 $::env(ECO_PNG)
  exit
}

set base_path $::env(ECO_BASE_DB)
set eco_path $::env(ECO_DB)
set table_path $::env(ECO_TABLE)
set gate_limit 30

# Instances that name each change
set change_anchors {
  a {u_match.u_wi_merge_gate}
  b {u_regs.*}
}

# Read the A database beside the B one
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_path
set base [[$base_db getChip] getBlock]
read_db $eco_path
set block [ord::get_db_block]
if {[info exists ::env(ECO_GATES_EDIT)]} {
  source $::env(ECO_GATES_EDIT)
}
set per_um [expr {double([$block getDbUnitsPerMicron])}]

proc is_spare {name} {
  return [regexp {^spare_\d+_} $name]
}

proc pin_map {inst} {
  set pins [dict create]
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    dict set pins [[$term getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}

proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
  }
  return [lsort $pins]
}

proc place_key {inst} {
  return "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}

# Pair the instances by name, or by cell and place where a name changed
set base_by_place [dict create]
foreach inst [$base getInsts] {
  dict set base_by_place [place_key $inst] $inst
}
set pairs [dict create]
set unpaired {}
foreach inst [$block getInsts] {
  set old [$base findInst [$inst getName]]
  if {$old eq "NULL" && [dict exists $base_by_place [place_key $inst]]} {
    set old [dict get $base_by_place [place_key $inst]]
  }
  if {$old eq "NULL" || [place_key $old] ne [place_key $inst]} {
    lappend unpaired [$inst getName]
    continue
  }
  dict set pairs [$inst getName] $old
}
set missing [expr {[llength [$base getInsts]] - [dict size $pairs]}]
puts "instances: [llength [$block getInsts]] in B, [llength [$base getInsts]] in A, unpaired: [llength $unpaired], A instances without a B twin: $missing"

# Nets whose pins differ between the steppings
set touched [dict create]
foreach net [$block getNets] {
  set old [$base findNet [$net getName]]
  set before {}
  if {$old ne "NULL"} {
    set before [net_pins $old]
  }
  set gained {}
  foreach pin [net_pins $net] {
    if {$pin ni $before} {
      lappend gained $pin
    }
  }
  if {[llength $gained] > 0} {
    dict set touched [$net getName] $gained
  }
}

# A cell is changed when a pin moved to another net, and a spare is used when it is changed or its
# output net gained a load (a tie cell keeps its net and only drives more)
set changed [dict create]
dict for {name old} $pairs {
  set inst [$block findInst $name]
  set now [pin_map $inst]
  set before [pin_map $old]
  set moved {}
  dict for {pin net} $now {
    if {![dict exists $before $pin] || [dict get $before $pin] ne $net} {
      lappend moved $pin $net
    }
  }
  if {[llength $moved] > 0} {
    dict set changed $name $moved
  } elseif {[is_spare $name]} {
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [dict exists $touched [[$term getNet] getName]]} {
        dict set changed $name [list [[$term getMTerm] getName] [[$term getNet] getName]]
      }
    }
  }
}

# Group the changed cells along the touched nets of B
set group [dict create]
dict for {name moved} $changed {
  dict set group $name $name
}
proc root {name} {
  while {[dict get $::group $name] ne $name} {
    set name [dict get $::group $name]
  }
  return $name
}
dict for {net gained} $touched {
  set members {}
  foreach term [[$block findNet $net] getITerms] {
    set name [[$term getInst] getName]
    if {[dict exists $changed $name]} {
      lappend members $name
    }
  }
  foreach name [lrange $members 1 end] {
    dict set group [root $name] [root [lindex $members 0]]
  }
}

# Name each group by its anchor
set labels [dict create]
dict for {name moved} $changed {
  foreach {change patterns} $change_anchors {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict set labels [root $name] $change
      }
    }
  }
}

# Write the used-spare table
set counts [dict create]
foreach {change patterns} $change_anchors {
  dict set counts $change 0
}
set used {}
set used_change [dict create]
set file [open $table_path w]
puts $file "# Generated by scripts/eco_gates.tcl (make check-eco-gates) from $base_path and $eco_path. Do not edit."
puts $file "instance,cell,x_um,y_um,change,nets"
foreach name [lsort -dictionary [dict keys $changed]] {
  if {![is_spare $name]} {
    continue
  }
  set change unassigned
  if {[dict exists $labels [root $name]]} {
    set change [dict get $labels [root $name]]
  }
  dict incr counts $change
  dict set used_change $name $change
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set nets [lmap {pin net} [dict get $changed $name] {expr {"$pin=$net"}}]
  puts $file [format "%s,%s,%.3f,%.3f,%s,%s" $name [[$inst getMaster] getName] \
    [expr {[$box xMin] / $per_um}] [expr {[$box yMin] / $per_um}] $change [join $nets " "]]
  lappend used $inst
}
close $file
puts "wrote $table_path"

# Report other changed cells, which must be the A cells the changes attach to
dict for {name moved} $changed {
  if {![is_spare $name]} {
    puts "changed A cell: $name [join [lmap {pin net} $moved {expr {"$pin=$net"}}] { }]"
  }
}

set status 0
dict for {change count} $counts {
  if {$change eq "unassigned" && $count > 0} {
    puts "FAIL $count used spares belong to no change"
    set status 1
  } elseif {$count > $gate_limit} {
    puts "FAIL change $change uses $count spare gates, over the limit of $gate_limit"
    set status 1
  } else {
    puts "change $change: $count spare gates (limit $gate_limit)"
  }
}
if {[llength $unpaired] > 0 || $missing > 0} {
  puts "FAIL instances differ between the steppings: [lrange $unpaired 0 9]"
  set status 1
}

# Picture the used spares, each change in its own colour
if {[info exists ::env(ECO_PNG)]} {
  set list_path [file rootname $::env(ECO_PNG)].txt
  set file [open $list_path w]
  foreach inst $used {
    set change [dict get $used_change [$inst getName]]
    set box [$inst getBBox]
    puts $file [list [$inst getName] $change [lsearch [dict keys $change_anchors] $change] \
      [expr {[$box xMin] / $per_um}] [expr {[$box yMin] / $per_um}]]
  }
  close $file
  file delete -force $::env(ECO_PNG)
  catch {exec timeout 600 env QT_QPA_PLATFORM=offscreen ECO_PICTURE_LIST=$list_path \
    openroad -gui -no_init [info script] >@ stdout 2>@ stderr}
  file delete $list_path
  if {[file exists $::env(ECO_PNG)]} {
    puts "wrote $::env(ECO_PNG)"
  } else {
    puts "FAIL the picture was not written"
    set status 1
  }
}

if {$status} {
  puts "eco_gates: FAILED"
  exit 1
}
puts "eco_gates: passed"
