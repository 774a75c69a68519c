# Worst setup and hold paths of a final database
# Usage: WORST_DB=build/gsu/6_final.odb WORST_SPEF=build/gsu/6_final.spef openroad -no_init -exit scripts/worst_paths.tcl
# Prints the ten worst setup paths at SS and the ten worst hold paths at FF in func, each with its units, the
# clock skew between its flops, its cell count and its slowest stage, and writes them as CSV (WORST_CSV).

foreach {name value} {PLACE_RESULTS build/gsu NUM_CORES 4 PLACE_SDC constraints/gsu_func.sdc} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source [file dirname [info script]]/../flow/stages/finish.tcl
set db_path [expr {[info exists ::env(WORST_DB)] ? $::env(WORST_DB) : "$::env(PLACE_RESULTS)/6_final.odb"}]
set spef_path [expr {[info exists ::env(WORST_SPEF)] ? $::env(WORST_SPEF) : "$::env(PLACE_RESULTS)/6_final.spef"}]
set csv_path [expr {[info exists ::env(WORST_CSV)] ? $::env(WORST_CSV) : "worst_paths.csv"}]
set count [expr {[info exists ::env(WORST_COUNT)] ? $::env(WORST_COUNT) : 10}]
foreach path [list $db_path $spef_path] {
  if {![file exists $path]} {
    error "worst paths: $path does not exist"
  }
}

set ::clock_tree_built 1
read_corner_liberty
read_db $db_path
read_spef -corner slow $spef_path
read_spef -corner fast $spef_path
read_sdc $::env(PLACE_SDC)

package require json

# Read report_checks in JSON for one check and corner, each group's worst paths, sorted by slack
proc worst_checks {check corner count} {
  set file [file join [file dirname $::csv_path] worst_paths_$check.json]
  report_checks -path_delay $check -scenes $corner -group_path_count $count -endpoint_path_count 1 -format json > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first "\{" $text]
  if {$start < 0} {
    error "worst paths: no JSON in $file"
  }
  set checks [dict get [json::json2dict [string range $text $start end]] checks]
  return [lrange [lsort -real -command {apply {{a b} {expr {[dict get $a slack] < [dict get $b slack] ? -1 : 1}}}} $checks] 0 [expr {$count - 1}]]
}

proc unit_name {pin} {
  if {[string first "/" $pin] < 0} {
    return port
  }
  set parts [split [file dirname $pin] "."]
  return [expr {[llength $parts] < 2 ? "top" : [lindex $parts 0]}]
}

proc latency {points} {
  if {[llength $points] < 2} {
    return 0.0
  }
  return [expr {([dict get [lindex $points end] arrival] - [dict get [lindex $points 0] arrival]) * 1e12}]
}

set csv [open $csv_path w]
puts $csv "# Written by scripts/worst_paths.tcl from $db_path with $spef_path"
puts $csv "check,rank,slack_ps,start,end,start_unit,end_unit,data_ps,skew_ps,cells,slowest_cell,slowest_ps"
foreach {check corner} {max slow min fast} {
  set label [expr {$check eq "max" ? "setup at SS" : "hold at FF"}]
  puts "worst paths, $label:"
  set rank 0
  foreach path [worst_checks $check $corner $count] {
    incr rank
    set points [dict get $path source_path]
    set cells 0
    set slowest 0.0
    set slowest_cell {}
    set previous {}
    foreach point $points {
      if {$previous ne {} && [dict get $point instance] ne "" && [dict get $point instance] eq [dict get $previous instance]} {
        incr cells
        set delay [expr {([dict get $point arrival] - [dict get $previous arrival]) * 1e12}]
        if {$delay > $slowest} {
          set slowest $delay
          set slowest_cell [dict get $point cell]
        }
      }
      set previous $point
    }
    set launch [expr {[dict exists $path source_clock_path] ? [dict get $path source_clock_path] : {}}]
    set capture [expr {[dict exists $path target_clock_path] ? [dict get $path target_clock_path] : {}}]
    set data [expr {([dict get $path data_arrival_time] - [dict get [lindex $points 0] arrival]) * 1e12}]
    set skew [expr {[latency $capture] - [latency $launch]}]
    set slack [expr {[dict get $path slack] * 1e12}]
    set start [dict get $path startpoint]
    set end [dict get $path endpoint]
    puts $csv [join [list $check $rank [format %.1f $slack] $start $end [unit_name $start] [unit_name $end] \
      [format %.1f $data] [format %.1f $skew] $cells $slowest_cell [format %.1f $slowest]] ,]
    puts [format "  %2d %+7.1f ps  %-10s -> %-10s data %6.1f skew %+6.1f cells %3d slowest %s %.1f  %s -> %s" \
      $rank $slack [unit_name $start] [unit_name $end] $data $skew $cells $slowest_cell $slowest $start $end]
  }
  if {$rank == 0} {
    error "worst paths: no $label path found"
  }
}
close $csv
puts "worst paths: wrote $csv_path"
