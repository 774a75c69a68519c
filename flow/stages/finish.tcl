# GSU loader and settings for the stages after placement

source [file dirname [info script]]/load.tcl

# Fast corner Liberty (FF, 0.77 V, 0 C) for hold
# The platform's releases of each group, which pair with the slow corner's
set fast_liberty {}
foreach vt $vt_flavors {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    lappend fast_liberty {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_FF_nldm_${release}.lib*]
  }
}

# The SRAM views exist only at the typical corner, so both corners read the same macro views.
foreach macro $macro_masters {
  lappend fast_liberty $platform_dir/lib/NLDM/$macro.lib
}

proc read_corner_liberty {} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach lib $::slow_liberty {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_liberty {
    read_liberty -corner fast $lib
  }
}

# Load a database at both corners; built selects propagated clocks and budgets at the tree's arrival
proc load_finish_stage {odb {built 0}} {
  file mkdir [stage_path reports]
  set ::clock_tree_built $built
  read_corner_liberty
  read_db [stage_path $odb]
  read_sdc $::env(PLACE_SDC)
}

proc report_corner_summary {label} {
  foreach corner {slow fast} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    puts [format "%s: %s corner worst setup slack %.1f ps, worst hold slack %.1f ps" $label $corner $setup $hold]
  }
}

# Filler cells, widest first
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

proc set_routing_rc {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::min_clock_layer-$::max_routing_layer
}

proc count_masters {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
