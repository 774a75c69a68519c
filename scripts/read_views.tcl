# GSU hand-off view read-back

set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set side $::env(VIEWS_SIDE)
set out $::env(VIEWS_OUT)
set root [file normalize [file dirname [info script]]/..]
file mkdir $out
puts "read_views: $side side at the $corner corner, views in $views_dir"

# Tolerances in ps
# Both sides time the same ports under the same constraints with one corner loaded, so a figure that the views
# copy from the block agrees to rounding. 5 ps stays under the 8 ps hold uncertainty that the top adds to every
# check, so a difference within it can't hide a hold miss at the top.
set tolerance 5.0

# An early clock-to-output above the block's would pass a receiver's hold check at the top that the block fails,
# so the early view may lie below the block's figure by the tolerance but above it only by the rounding of the
# written tables.
set early_above 0.01

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# Port clock domains, as in the block's constraints
proc port_clock {name} {
  if {[string match reg_* $name] || $name in {scan_in\[23\] scan_out\[23\]}} {
    return reg_clk
  }
  return clk
}

# Write and read the top constraints
# The clocks come from the block's own functional clock file. No uncertainty, derate or driving cell is set,
# because write_timing_model sets those aside while it writes the arcs, and the figures compared are the arcs.
# The resets keep the block's hold exception, so neither side has a hold check there. Their latency-free setup
# bound is left out, because the views fold the clock insertion delay into the reset pins' setup arcs and can't
# express it; both sides then give the plain setup check.
proc apply_top_constraints {sdc} {
  set file [open $sdc w]
  puts $file "# Top constraints of the view read-back"
  puts $file ""
  puts $file "set ::clock_tree_built 1"
  puts $file "source $::root/constraints/clocks_func.tcl"
  puts $file "set_propagated_clock \[all_clocks\]"
  puts $file "set_clock_uncertainty 0 \[all_clocks\]"
  puts $file "set_case_analysis 0 \[get_ports {scan_mode scan_en}\]"
  puts $file "set_false_path -hold -from \[get_ports {rst_n reg_rst_n}\]"
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk reg_clk VDD VSS}} {
      continue
    }
    set clock [port_clock $name]
    if {[get_property $port direction] eq "input"} {
      puts $file "set_input_delay 0 -clock $clock \[get_ports {$name}\]"
    } else {
      puts $file "set_output_delay 0 -clock $clock \[get_ports {$name}\]"
    }
  }
  puts $file "set_load 18 \[get_ports -filter \"direction == output\" core_*\]"
  puts $file "set_load 4 \[get_ports -filter \"direction == output\" chn_*\]"
  puts $file "set_load 10 \[get_ports {reg_ack_* scan_out*}\]"
  close $file
  read_sdc $sdc
}

# Port figures in ps from the slacks at zero external delay
# Inputs give the setup and hold requirement at the pin, outputs the late and early clock-to-output. A port
# that no path reaches reads a slack of 0 or infinity, so those are checked for a path first.
proc has_path {port direction side} {
  set ends [expr {$direction eq "input" ? [find_timing_paths -from $port -path_delay $side] : [find_timing_paths -to $port -path_delay $side]}]
  return [llength $ends]
}

proc port_figures {} {
  set figures {}
  set periods [dict create clk [get_property [get_clocks clk] period] reg_clk [get_property [get_clocks reg_clk] period]]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk reg_clk VDD VSS}} {
      continue
    }
    set period [dict get $periods [port_clock $name]]
    set direction [get_property $port direction]
    set figure [list $direction]
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {(abs($slack) > 1e20 || $slack == 0.0) && ![has_path $port $direction $side]} {
        lappend figure none
      } elseif {$side eq "max"} {
        lappend figure [expr {$period - $slack}]
      } elseif {$direction eq "input"} {
        lappend figure [expr {-$slack}]
      } else {
        lappend figure $slack
      }
    }
    dict set figures $name $figure
  }
  return $figures
}

# Time the routed block at one corner and write its figures for the views side
if {$side eq "block"} {

  # Read the routed block
  if {![info exists ::env(PLACE_RESULTS)]} {
    set ::env(PLACE_RESULTS) [file dirname $::env(VIEWS_DB)]
  }
  source $root/flow/stages/finish.tcl
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [set ${corner}_liberty] {
    read_liberty $lib
  }
  foreach input [list $::env(VIEWS_DB) $views_dir/6_final.spef] {
    if {![file exists $input]} {
      stop "$input does not exist"
    }
  }
  read_db $::env(VIEWS_DB)
  read_spef $views_dir/6_final.spef
  apply_top_constraints $out/gsu_top_block_$corner.sdc
  set figures [port_figures]

  # Measure the clock insertion delay over the register clock pins
  set insertion [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach side_name {min max} {
      set paths [$vertex path_iterator rise $side_name]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
          continue
        }
        set time [sta::time_sta_ui [$path arrival]]
        set key [list $clock $side_name]
        if {![dict exists $insertion $key]} {
          dict set insertion $key $time
        } else {
          dict set insertion $key [expr {"$side_name" eq "min" ? min($time, [dict get $insertion $key]) : max($time, [dict get $insertion $key])}]
        }
      }
      $paths finish
    }
  }

  # Write the port figures, the insertion delay and the die
  set file [open $out/block_$corner.tsv w]
  dict for {name figure} $figures {
    puts $file [join [list port $name {*}$figure] \t]
  }
  dict for {key time} $insertion {
    puts $file [join [list insertion {*}$key $time] \t]
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  puts $file [join [list die [um [$die dx]] [um [$die dy]]] \t]
  close $file
  puts "read_views: wrote $out/block_$corner.tsv"
  exit 0
}

# Read the views through a top wrapper
# The early view is read as the min library and the late view as the max library, as the top reads them.
# VIEWS_EARLY_LIB and VIEWS_LATE_LIB name a copy to read in place of either.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef $views_dir/gsu.lef
set liberty [dict create min $views_dir/gsu_${corner}_early.lib max $views_dir/gsu_${corner}_late.lib]
foreach {side_name variable} {min VIEWS_EARLY_LIB max VIEWS_LATE_LIB} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    dict set liberty $side_name $::env($variable)
  }
}
set netlist $views_dir/6_final_logic.v
set reference $out/block_$corner.tsv
foreach input [list $lef {*}[dict values $liberty] $netlist $reference] {
  if {![file exists $input]} {
    stop "$input does not exist"
  }
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef
read_liberty -min [dict get $liberty min]
read_liberty -max [dict get $liberty max]
read_verilog $root/tests/cases/gsu_top_wrapper.v
link_design gsu_top
apply_top_constraints $out/gsu_top_views_$corner.sdc
puts "read_views: linked gsu_top on [dict get $liberty min] (min) and [dict get $liberty max] (max)"

set failures 0
proc verdict {item ok detail} {
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

# Read the block's figures
set block_ports [dict create]
set block_insertion [dict create]
set file [open $reference]
while {[gets $file line] >= 0} {
  set words [split $line \t]
  switch [lindex $words 0] {
    port { dict set block_ports [lindex $words 1] [lrange $words 2 end] }
    insertion { dict set block_insertion [lindex $words 1] [lindex $words 2] [lindex $words 3] }
    die { set die [lrange $words 1 2] }
  }
}
close $file

# Check the abstract against the netlist's ports and the die
set netlist_ports [dict create]
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;} $line -> direction high low name]} {
    if {$high eq ""} {
      dict set netlist_ports $name $direction
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set netlist_ports "$name\[$bit\]" $direction
      }
    }
  } elseif {[regexp {^\s*(wire|assign|endmodule)\M} $line]} {
    break
  }
}
close $file

set master [[ord::get_db] findMaster gsu]
set lef_signals [dict create]
set lef_supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend lef_supplies [$mterm getName]
  } else {
    dict set lef_signals [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set missing [lmap name [dict keys $netlist_ports] { expr {[dict exists $lef_signals $name] ? [continue] : $name} }]
set extra [lmap name [dict keys $lef_signals] { expr {[dict exists $netlist_ports $name] ? [continue] : $name} }]
set turned [lmap name [dict keys $netlist_ports] {
  expr {[dict exists $lef_signals $name] && [dict get $lef_signals $name] ne [dict get $netlist_ports $name] ? $name : [continue]}
}]
verdict "lef pins" [expr {[dict size $lef_signals] == [dict size $netlist_ports] && ![llength $missing] && ![llength $extra]}] \
  "[dict size $lef_signals] signal pins, netlist [dict size $netlist_ports] ports, missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
verdict "lef directions" [expr {![llength $turned]}] "[llength $turned] pins differ from the netlist [lrange $turned 0 4]"
verdict "lef supplies" [expr {[lsort $lef_supplies] eq {VDD VSS}}] "[lsort $lef_supplies]"
set width [expr {[$master getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set height [expr {[$master getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
verdict "lef size" [expr {abs($width - [lindex $die 0]) < 0.001 && abs($height - [lindex $die 1]) < 0.001}] \
  [format "%.3f x %.3f um, die %.3f x %.3f um" $width $height {*}$die]

# Read the clock insertion delay, the shortest from the early view and the longest from the late one
# The tool keeps these arcs for clock tree synthesis and reports no value for them, so they are read from the file.
foreach side_name {min max} {
  set text [read [set file [open [dict get $liberty $side_name]]]]
  close $file
  foreach clock {clk reg_clk} {
    set start [string first "pin(\"$clock\")" $text]
    if {$start < 0} {
      stop "the Liberty has no pin $clock"
    }
    set body [string range $text $start [string first "pin(" $text [expr {$start + 1}]]]
    set pattern "${side_name}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.\]+)\"\\)"
    if {![regexp $pattern $body -> value]} {
      stop "the Liberty has no ${side_name}_clock_tree_path on $clock"
    }
    dict set view_insertion $clock $side_name $value
  }
}

# Compare the port figures
# Groups follow the interfaces. A figure that only one side has fails like a difference.
set groups {
  "core request"  {core_req_*}
  "core response" {core_rsp_*}
  "channel command" {chn_cmd_*}
  "channel write" {chn_wdata* chn_wack_*}
  "channel read"  {chn_rdata*}
  "register"      {reg_req_* reg_ack_*}
  "resets"        {rst_n reg_rst_n}
  "scan"          {scan_*}
}
proc group_of {name} {
  foreach {group patterns} $::groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return other
}

set view_ports [port_figures]
set rows [dict create]
set port_file [open $out/ports_$corner.tsv w]
puts $port_file [join {port direction figure views_ps block_ps difference_ps} \t]
set mismatches {}
set early_lowest 1e9
set early_highest -1e9
set early_highest_at ""
foreach name [lsort -dictionary [dict keys $view_ports]] {
  lassign [dict get $view_ports $name] direction view_first view_second
  if {![dict exists $block_ports $name]} {
    lappend mismatches "$name is not a port of the block"
    continue
  }
  lassign [dict get $block_ports $name] block_direction block_first block_second
  set labels [expr {$direction eq "input" ? {setup hold} : {clock-to-output-late clock-to-output-early}}]
  foreach label $labels view [list $view_first $view_second] block [list $block_first $block_second] {
    set key [list [group_of $name] $direction $label]
    if {$view eq "none" && $block eq "none"} {
      dict incr counts [list {*}$key none]
      continue
    }
    if {$view eq "none" || $block eq "none"} {
      lappend mismatches "$label $name: views $view, block $block"
      puts $port_file [join [list $name $direction $label $view $block missing] \t]
      continue
    }
    set difference [expr {$view - $block}]
    puts $port_file [join [list $name $direction $label [format %.2f $view] [format %.2f $block] [format %.2f $difference]] \t]
    if {$label eq "clock-to-output-early"} {
      if {$difference > $early_above} {
        lappend mismatches [format "%s %s: views %.2f ps, block %.2f ps, difference %+.2f ps, above the block" \
          $label $name $view $block $difference]
      } elseif {$difference < -$tolerance} {
        lappend mismatches [format "%s %s: views %.1f ps, block %.1f ps, difference %+.1f ps" $label $name $view $block $difference]
      }
      set early_lowest [expr {min($early_lowest, $difference)}]
      if {$difference > $early_highest} {
        set early_highest $difference
        set early_highest_at $name
      }
    } elseif {abs($difference) > $tolerance} {
      lappend mismatches [format "%s %s: views %.1f ps, block %.1f ps, difference %+.1f ps" $label $name $view $block $difference]
    }
    if {![dict exists $rows $key]} {
      dict set rows $key [list 0 -1e9 -1e9 0.0 ""]
    }
    lassign [dict get $rows $key] count view_worst block_worst largest where
    incr count
    set view_worst [expr {max($view_worst, $view)}]
    set block_worst [expr {max($block_worst, $block)}]
    if {abs($difference) >= abs($largest)} {
      set largest $difference
      set where $name
    }
    dict set rows $key [list $count $view_worst $block_worst $largest $where]
  }
}
close $port_file

# Print the table
puts ""
puts "Port timing at the $corner corner, views against the routed block, in ps (largest of each group)"
puts [format "%-16s %-4s %-22s %6s %9s %9s %7s  %s" group dir figure ports views block diff "largest at"]
dict for {key row} $rows {
  lassign $key group direction label
  lassign $row count view_worst block_worst largest where
  puts [format "%-16s %-4s %-22s %6d %9.1f %9.1f %+7.1f  %s" $group [string range $direction 0 2] $label $count $view_worst $block_worst $largest $where]
}
foreach clock {clk reg_clk} {
  foreach side_name {min max} {
    set view [dict get $view_insertion $clock $side_name]
    if {![dict exists $block_insertion $clock $side_name]} {
      lappend mismatches "insertion $clock $side_name: the block has no register on $clock"
      continue
    }
    set block [dict get $block_insertion $clock $side_name]
    set difference [expr {$view - $block}]
    puts [format "%-16s %-4s %-22s %6s %9.1f %9.1f %+7.1f" "clock $clock" "" "insertion $side_name" "" $view $block $difference]
    if {abs($difference) > $tolerance} {
      lappend mismatches [format "insertion %s %s: views %.1f ps, block %.1f ps" $clock $side_name $view $block]
    }
  }
}
if {$early_highest_at eq ""} {
  lappend mismatches "no output has an early clock-to-output on both sides"
} else {
  puts [format "Early clock-to-output, views less block: %+.2f to %+.2f ps, highest at %s" $early_lowest $early_highest $early_highest_at]
}
puts "Per-port figures in $out/ports_$corner.tsv; ports without a figure on either side: [expr {[info exists counts] ? [tcl::mathop::+ {*}[dict values $counts]] : 0}]"
puts ""

set file [open $out/mismatches_$corner.txt w]
puts -nonewline $file [join $mismatches \n]
close $file
verdict "port timing $corner" [expr {![llength $mismatches]}] \
  "[llength $mismatches] figures differ by more than $tolerance ps, lie above the block (early clock-to-output) or exist on one side only"
foreach line [lrange $mismatches 0 19] {
  puts "FAIL   $line"
}
if {[llength $mismatches] > 20} {
  puts "FAIL   and [expr {[llength $mismatches] - 20}] more in $out/mismatches_$corner.txt"
}

if {$failures} {
  puts "read_views: FAIL at the $corner corner, $failures checks failed"
  exit 1
}
puts "read_views: PASS at the $corner corner"
