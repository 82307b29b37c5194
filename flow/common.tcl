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

# both corners, for the stages from the clock tree on; the memories have a typical view only,
# which serves both corners under the constraints' 10% derate
set corner_processes {slow SS fast FF}

proc corner_library_files {process} {
  set files {}
  foreach vt {R L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [lindex [lsort [glob $::library_folder/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_2*.lib*]] 0]
    }
    lappend files $::library_folder/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  return $files
}

proc read_corner_libraries {} {
  define_corners {*}[dict keys $::corner_processes]
  dict for {corner process} $::corner_processes {
    foreach library [corner_library_files $process] {
      read_liberty -corner $corner $library
    }
    foreach macro $::macro_masters {
      read_liberty -corner $corner $::library_folder/$macro.lib
    }
    foreach block $::block_masters {
      read_liberty -corner $corner $::block_folder/${block}_$corner.lib
    }
  }
}

# behind the tree the constraints count port delays from the registers' mean clock arrival
proc load_stage_corners {name {tree_built 1}} {
  read_corner_libraries
  read_db $::results/$name.odb
  set ::clock_tree_built $tree_built
  read_sdc $::env(FLOW_SDC)
  set_wire_values
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use_cells
}

proc corner_slack {corner side} {
  set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "no $side path at the $corner corner"
  }
  return [get_property $path slack]
}

proc corner_negative_total {corner side} {
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return $total
}

# standard cells without taps, fill and macros
proc cell_area {} {
  set area 0.0
  foreach instance [[block] getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

# the hold cells are kept by name in a list that each repairing stage extends
proc instance_names {} {
  set names [dict create]
  foreach instance [[block] getInsts] {
    dict set names [$instance getName] 1
  }
  return $names
}

proc record_hold_cells {before} {
  set list_file $::reports/hold_cells.txt
  set names {}
  if {[file exists $list_file]} {
    set names [split [string trim [read_file $list_file]] "\n"]
  }
  foreach instance [[block] getInsts] {
    if {![dict exists $before [$instance getName]]} {
      lappend names [$instance getName]
    }
  }
  set channel [open $list_file w]
  puts $channel [join $names "\n"]
  close $channel
}

# hold cells: those of the list, and those that the setup repair adds under the hold prefix
proc hold_cell_area {} {
  set listed [dict create]
  set list_file $::reports/hold_cells.txt
  if {[file exists $list_file]} {
    foreach name [split [string trim [read_file $list_file]] "\n"] {
      dict set listed $name 1
    }
  }
  set area 0.0
  set count 0
  foreach instance [[block] getInsts] {
    set name [$instance getName]
    if {[dict exists $listed $name] || [string match hold* $name]} {
      incr count
      set area [expr {$area + [master_area [$instance getMaster]]}]
    }
  }
  return [list $count $area]
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# slack at both corners, clock arrival and hold cells of a stage, one figure a line
proc write_stage_metrics {name} {
  set metrics [open $::reports/${name}_metrics.txt w]
  puts $metrics "stage $name"
  foreach corner [dict keys $::corner_processes] {
    puts $metrics [format "setup_wns_%s_ps %.1f" $corner [corner_slack $corner max]]
    puts $metrics [format "setup_tns_%s_ps %.1f" $corner [corner_negative_total $corner max]]
    puts $metrics [format "hold_wns_%s_ps %.1f" $corner [corner_slack $corner min]]
    puts $metrics [format "hold_tns_%s_ps %.1f" $corner [corner_negative_total $corner min]]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      puts $metrics [format "clock_arrival_%s_ps %.1f" $corner [mean_clock_arrival core_clk $corner]]
    }
  }
  set area [cell_area]
  lassign [hold_cell_area] hold_count hold_area
  lassign [area_shares] utilization slvt_share
  puts $metrics [format "cell_area_um2 %.1f" $area]
  puts $metrics [format "utilization %.4f" $utilization]
  puts $metrics [format "slvt_share %.4f" $slvt_share]
  puts $metrics [format "hold_cells %d" $hold_count]
  puts $metrics [format "hold_cell_area_um2 %.1f" $hold_area]
  puts $metrics [format "hold_cell_share %.4f" [expr {$hold_area / $area}]]
  close $metrics
  puts [read_file $::reports/${name}_metrics.txt]
}

# router markers of a stage's report, with the design's wire length
proc write_route_metrics {name drc_report} {
  set markers 0
  if {[file exists $drc_report]} {
    foreach line [split [read_file $drc_report] "\n"] {
      if {[string match "violation type*" $line]} {
        incr markers
      }
    }
  }
  set metrics [open $::reports/${name}_route.txt w]
  puts $metrics "stage $name"
  puts $metrics "router_markers $markers"
  close $metrics
  puts [read_file $::reports/${name}_route.txt]
}

# early and late clock arrival at a pin, derates included
proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 [get_pins $pin]}
  set head "(core_clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no clock arrival at $pin"
  }
  return [list $early $late]
}

# buffers in a clock net right behind its driver, at least the given count, until the mean
# register arrival at the slow corner reaches the target within half a buffer
proc pad_clock_net {net_name master target {least 0}} {
  set driver ""
  foreach terminal [[[block] findNet $net_name] getITerms] {
    if {[$terminal isOutputSignal]} {
      set driver $terminal
    }
  }
  if {$driver eq ""} {
    set terminal [lindex [[[block] findNet $net_name] getBTerms] 0]
    lassign [pin_box_centre [$terminal getBBox]] x y
    set core [[block] getCoreArea]
    set x [expr {min(max($x, [microns [$core xMin]] + 2.0), [microns [$core xMax]] - 2.0)}]
    set y [expr {min(max($y, [microns [$core yMin]] + 2.0), [microns [$core yMax]] - 2.0)}]
  } else {
    lassign [pin_box_centre [$driver getBBox]] x y
  }
  set arrival [mean_clock_arrival core_clk slow]
  set pads {}
  set step 0.0
  set prefix ${net_name}_pad
  while {[llength $pads] < 16} {
    set inserted [insert_buffer -buffer_cell $master -net $net_name -location [list $x $y] \
      -buffer_name $prefix -net_name $prefix]
    set pad [[block] findInst [get_full_name $inserted]]
    if {$pad eq "NULL" || [[$pad getMaster] getName] ne $master} {
      error "no pad buffer was inserted in $net_name"
    }
    set net_name [[[$pad findITerm A] getNet] getName]
    estimate_parasitics -placement
    set padded [mean_clock_arrival core_clk slow]
    set step [expr {$padded - $arrival}]
    if {$padded > $target + $step / 2 && [llength $pads] >= $least} {
      remove_pad $pad
      estimate_parasitics -placement
      break
    }
    lappend pads $pad
    set arrival $padded
  }
  foreach pad $pads {
    set_dont_touch [$pad getName]
  }
  puts [format "%s: mean register arrival %.1f ps after %d pad buffers of %.1f ps, target %.1f ps" \
    $prefix $arrival [llength $pads] $step $target]
  return [llength $pads]
}

proc remove_pad {pad} {
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  foreach terminal [$output getITerms] {
    if {[$terminal getInst] ne $pad} {
      $terminal disconnect
      $terminal connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

proc pin_box_centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# arrival at each tap of the top's tree, the partitions' clock pins and the sixth leaf's
# output, and at the top's own registers, at every corner
proc write_tap_report {path} {
  set taps {}
  foreach instance [macro_instances] {
    if {[[$instance getMaster] getName] in $::block_masters} {
      lappend taps [$instance getName]/clk
    }
  }
  lappend taps htree_top/Y
  set report [open $path w]
  puts $report [format "%-14s %-6s %9s %9s %9s" tap corner early_ps late_ps mean_ps]
  set sinks [::clock_arrival::sinks core_clk]
  foreach corner [dict keys $::corner_processes] {
    set means {}
    foreach tap $taps {
      lassign [pin_arrival $tap $corner] early late
      set mean [expr {($early + $late) / 2}]
      lappend means $mean
      puts $report [format "%-14s %-6s %9.1f %9.1f %9.1f" $tap $corner $early $late $mean]
    }
    set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
    set registers [dict values [dict get $sinks $corner]]
    puts $report [format "tap_spread_%s_ps %.1f" $corner $spread]
    puts $report [format "top_registers_%s_ps min %.1f mean %.1f max %.1f" $corner \
      [tcl::mathfunc::min {*}$registers] [::clock_arrival::mean [dict get $sinks $corner]] \
      [tcl::mathfunc::max {*}$registers]]
  }
  # routed wire of the tree's nets, once there is any
  set tree_nets {}
  foreach net [[block] getNets] {
    if {[string match htree_* [$net getName]] && [$net getWire] ne "NULL"} {
      lappend tree_nets $net
    }
  }
  foreach net [lsort -command compare_names $tree_nets] {
    puts $report [format "wire %-22s %7.1f um, %d loads" [$net getName] [microns [[$net getWire] getLength]] \
      [expr {[llength [$net getITerms]] - 1}]]
  }
  close $report
  puts [read_file $path]
}

# extracted parasitics for the timer, read for each corner as sign-off reads them; the kit has
# one set of extraction rules
proc extract_for_timing {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner [dict keys $::corner_processes] {
    read_spef -corner $corner $spef
  }
}

# cells, taps and macros over the core, fill left out, and the share of SLVT cells
proc area_shares {} {
  set core [[block] getCoreArea]
  set used 0.0
  set cells 0
  set fast 0
  foreach instance [[block] getInsts] {
    set master [$instance getMaster]
    if {[$master isFiller]} {
      continue
    }
    set used [expr {$used + [master_area $master]}]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr fast
      }
    }
  }
  return [list [expr {$used / ([microns [$core dx]] * [microns [$core dy]])}] [expr {double($fast) / $cells}]]
}

# the clock net of the register nearest a point, among the tree's nets named by the pattern
proc nearest_register_clock {x y pattern} {
  set best ""
  set best_distance 1e30
  foreach instance [[block] getInsts] {
    if {[[$instance getMaster] isBlock]} {
      continue
    }
    set clock_pin [$instance findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![string match $pattern [[$clock_pin getNet] getName]]} {
      continue
    }
    lassign [$instance getLocation] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [$clock_pin getNet]
    }
  }
  if {$best eq ""} {
    error "no register clock net matches $pattern"
  }
  return $best
}

# a memory's clock pin on the register tree: a buffer of its own, of the leaf's master and
# beside the pin, driven from the net above the leaf of the nearest register, so that the
# memory is clocked with the registers around it and loads no leaf of theirs
proc hang_memory_clock {pin pattern} {
  set box [$pin getBBox]
  set leaf_net [nearest_register_clock [$box xMin] [$box yMin] $pattern]
  set leaf ""
  foreach terminal [$leaf_net getITerms] {
    if {[$terminal isOutputSignal]} {
      set leaf [$terminal getInst]
    }
  }
  if {$leaf eq ""} {
    error "the leaf net [$leaf_net getName] has no driving cell"
  }
  set parent [[$leaf findITerm A] getNet]
  $pin connect $parent
  lassign [pin_box_centre $box] x y
  set inserted [insert_buffer -buffer_cell [[$leaf getMaster] getName] \
    -load_pins [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] -location [list $x $y] \
    -buffer_name memory_clock -net_name memory_clock]
  puts "memory clock pin of [[$pin getInst] getName]: [get_full_name $inserted] beside the leaf [$leaf getName], from [$parent getName]"
}

# the scan enable stays free in the layout stages, so that the shift paths get hold repair and
# the enable a buffer tree; sign-off holds it by mode. It only switches under the shift mode's
# 10 ns clocks, where its setup is never near, and at the top it also reaches the APB clock's
# registers as if across from the core clock, so its paths get no setup check here
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}
