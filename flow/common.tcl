set level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
set reports $results/reports
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $results $reports

set_thread_count $::env(FLOW_THREADS)

source [file dirname [info script]]/settings_$level.tcl

# kit views
set library_folder $platform/lib/NLDM
set cell_libraries {}
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libraries [lindex [lsort [glob $library_folder/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*]] 0]
  }
  lappend cell_libraries $library_folder/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set cell_lefs [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# the hardened partitions' views, at the top only
set block_folder [expr {[info exists ::env(FLOW_BLOCKS)] ? $::env(FLOW_BLOCKS) : ""}]

proc read_libraries {} {
  foreach library $::cell_libraries {
    read_liberty $library
  }
  foreach macro $::macro_masters {
    read_liberty $::library_folder/$macro.lib
  }
  foreach block $::block_masters {
    read_liberty $::block_folder/$block.lib
  }
}

proc read_physical_views {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach macro $::macro_masters {
    read_lef $::platform/lef/$macro.lef
  }
  foreach block $::block_masters {
    read_lef $::block_folder/$block.lef
  }
}

proc set_wire_values {} {
  source $::platform/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc load_stage {name} {
  read_libraries
  read_db $::results/$name.odb
  read_sdc $::env(FLOW_SDC)
  set_wire_values
  set_dont_use $::dont_use_cells
}

proc save_stage {name} {
  write_db $::results/$name.odb
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc database_units {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc macro_instances {} {
  set macros {}
  foreach instance [[block] getInsts] {
    if {[[$instance getMaster] isBlock]} {
      lappend macros $instance
    }
  }
  return [lsort -command compare_names $macros]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# the kit's scan flop of the same drive and threshold, or nothing
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}
