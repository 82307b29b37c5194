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

# slack at both corners, clock arrival and hold cells of a stage, one figure a line; with the
# command that annotates the stage's parasitics, the clock gates are also timed in the shift mode
proc write_stage_metrics {name {parasitics ""}} {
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
  puts $metrics [format "cells %d" [standard_cell_count]]
  puts $metrics [format "clock_buffers %d" [clock_buffer_count]]
  if {[llength [clock_gates]] > 0} {
    write_gate_metrics $metrics $parasitics
  }
  close $metrics
  puts [read_file $::reports/${name}_metrics.txt]
}

# standard cells without taps, fill and macros
proc standard_cell_count {} {
  set count 0
  foreach instance [[block] getInsts] {
    set master [$instance getMaster]
    if {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
      incr count
    }
  }
  return $count
}

# buffers of the clock trees: the tree builder's, the pads ahead of a root and the memories' own
proc clock_buffer_count {} {
  set count 0
  foreach instance [[block] getInsts] {
    if {[string match {clkbuf*} [$instance getName]] || [string match {*_pad*} [$instance getName]]
        || [string match {memory_clock*} [$instance getName]] || [string match {htree_*} [$instance getName]]} {
      incr count
    }
  }
  return $count
}

# clock gates
proc clock_gates {} {
  set gates {}
  foreach instance [[block] getInsts] {
    if {[string match ICG* [[$instance getMaster] getName]]} {
      lappend gates $instance
    }
  }
  return $gates
}

# the register clock pins that a gate drives, through the buffers and inverters of its tree
proc gated_clock_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach terminal [$net getITerms] {
      if {[$terminal isOutputSignal]} {
        continue
      }
      set instance [$terminal getInst]
      set master [[$instance getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend nets [[$instance findITerm Y] getNet]
      } elseif {[[$terminal getMTerm] getName] eq "CLK"} {
        lappend pins $terminal
      } else {
        error "the gated clock of [$gate getName] reaches [$instance getName]/[[$terminal getMTerm] getName]"
      }
    }
  }
  return $pins
}

# whether a clock net lies behind a clock gate, followed up through the tree's buffers
proc behind_clock_gate {net} {
  while {1} {
    set driver ""
    foreach terminal [$net getITerms] {
      if {[$terminal isOutputSignal]} {
        set driver [$terminal getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
}

# clock gates: the worst slack of their enables at both corners, their distance from the centre
# of the registers that each drives, and whether every gated register is clocked; with the
# parasitics command, again in the shift mode, whose constraints leave the scan enable free
proc write_gate_metrics {metrics parasitics} {
  set gates [clock_gates]
  puts $metrics [format "clock_gates %d" [llength $gates]]
  set gated 0
  set samples {}
  set worst_distance 0.0
  set total_distance 0.0
  foreach gate $gates {
    set pins [gated_clock_pins $gate]
    if {[llength $pins] == 0} {
      error "clock gate [$gate getName] drives no register"
    }
    set first [lindex $pins 0]
    lappend samples [list [string map {\\ {}} [[$first getInst] getName]/[[$first getMTerm] getName]] [llength $pins]]
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      lassign [[$pin getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr gated
    }
    lassign [$gate getLocation] x y
    set distance [microns [expr {abs($x - $sum_x / [llength $pins]) + abs($y - $sum_y / [llength $pins])}]]
    set worst_distance [expr {max($worst_distance, $distance)}]
    set total_distance [expr {$total_distance + $distance}]
  }
  puts $metrics [format "gated_registers %d" $gated]
  puts $metrics [format "gate_distance_mean_um %.1f" [expr {$total_distance / [llength $gates]}]]
  puts $metrics [format "gate_distance_max_um %.1f" $worst_distance]
  write_gate_timing $metrics func $samples
  if {$parasitics eq ""} {
    return
  }
  read_sdc [string map {_func.sdc _shift.sdc} $::env(FLOW_SDC)]
  eval $parasitics
  write_gate_timing $metrics shift $samples
  read_sdc $::env(FLOW_SDC)
  free_scan_enable
  eval $parasitics
}

proc write_gate_timing {metrics mode samples} {
  set enables [get_pins */ENA]
  if {[llength $enables] != [llength [clock_gates]]} {
    error "[llength $enables] enable pins for [llength [clock_gates]] clock gates"
  }
  foreach corner [dict keys $::corner_processes] {
    foreach side {max min} kind {setup hold} {
      set path [lindex [find_timing_paths -to $enables -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
      if {$path eq ""} {
        error "no $kind path to a clock gate's enable at the $corner corner in the $mode mode"
      }
      puts $metrics [format "gate_enable_%s_%s_%s_ps %.1f" $kind $mode $corner [get_property $path slack]]
    }
    if {$mode ne "func"} {
      puts $metrics [format "setup_wns_%s_%s_ps %.1f" $mode $corner [corner_slack $corner max]]
      puts $metrics [format "hold_wns_%s_%s_ps %.1f" $mode $corner [corner_slack $corner min]]
    }
  }
  set untimed [untimed_count $samples]
  puts $metrics [format "gated_registers_untimed_%s %d" $mode $untimed]
  if {$untimed > 0} {
    error "$untimed gated registers have no clock in the $mode mode"
  }
}

# registers behind gates that no clock's rising edge reaches at the slow corner: a gate's
# registers count as one, by the arrival at the first of them
proc untimed_count {samples} {
  set untimed 0
  foreach sample $samples {
    lassign $sample pin count
    with_output_to_variable text {report_arrival -scene slow [get_pins $pin]}
    if {![regexp {\(\S+ \^\) r -?[0-9]} $text]} {
      incr untimed $count
    }
  }
  return $untimed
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
    if {[[$instance getMaster] isBlock] || [string match ICG* [[$instance getMaster] getName]]} {
      continue
    }
    set clock_pin [$instance findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![string match $pattern [[$clock_pin getNet] getName]]} {
      continue
    }
    # a memory is never clocked behind a gate
    set clock_net_name [[$clock_pin getNet] getName]
    if {![info exists ::gated_net($clock_net_name)]} {
      set ::gated_net($clock_net_name) [behind_clock_gate [$clock_pin getNet]]
    }
    if {$::gated_net($clock_net_name)} {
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

# scan chains reordered by clock leaf once the tree stands: each chain keeps its flops, its first
# and its last, and takes the others leaf net by leaf net, the leaves in a serpentine over bands
# of rows by their centre and the flops of a leaf in the same serpentine. A shift path then
# mostly joins two flops of one leaf, so that it needs no hold cells against the skew between
# the branches of different clock gates, whose registers lie spread among one another
proc scan_chain_flops {index} {
  set flops {}
  set net [[[block] findBTerm scan_in\[$index\]] getNet]
  set seen [dict create]
  while {1} {
    set next ""
    set nets [list $net]
    while {$next eq "" && [llength $nets] > 0} {
      set current [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach terminal [$current getITerms] {
        if {[$terminal isOutputSignal]} {
          continue
        }
        set instance [$terminal getInst]
        if {[[$terminal getMTerm] getName] eq "SI"} {
          set next $instance
          break
        }
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$instance getMaster] getName]]} {
          lappend nets [[$instance findITerm Y] getNet]
        }
      }
    }
    if {$next eq "" || [dict exists $seen [$next getName]]} {
      break
    }
    dict set seen [$next getName] 1
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

proc serpentine_key {x y band} {
  set row [expr {int($y / $band)}]
  return [list $row [expr {$row % 2 == 0 ? $x : -$x}]]
}

# buffers and inverters left without a load, back along their inputs
proc remove_unloaded_drivers {nets} {
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set driver ""
    foreach terminal [$net getITerms] {
      if {[$terminal isOutputSignal]} {
        set driver [$terminal getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend nets $input
  }
}

proc order_scan_chains {} {
  set band [expr {$::scan_band_rows * [microns [[[lindex [[block] getRows] 0] getSite] getHeight]]}]
  set report [open $::reports/scan_order.txt w]
  set indexes {}
  foreach domain $::scan_chains {
    lappend indexes {*}[lindex $domain 1]
  }
  foreach index $indexes {
    set flops [scan_chain_flops $index]
    if {[llength $flops] < 3} {
      error "scan chain $index has [llength $flops] flops"
    }
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set inner [lrange $flops 1 end-1]

    # leaves and their centres
    array unset members
    array unset centre
    foreach flop $inner {
      lassign [$flop getLocation] x y
      set leaf [[[$flop findITerm CLK] getNet] getName]
      lappend members($leaf) [list [serpentine_key [microns $x] [microns $y] $band] $flop]
    }
    set leaves {}
    foreach leaf [array names members] {
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $members($leaf) {
        lassign [[lindex $entry 1] getLocation] x y
        set sum_x [expr {$sum_x + [microns $x]}]
        set sum_y [expr {$sum_y + [microns $y]}]
      }
      set count [llength $members($leaf)]
      lappend leaves [list [serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] $band] $leaf]
    }
    set ordered [list $first]
    foreach entry [lsort -command compare_keys $leaves] {
      foreach member [lsort -command compare_keys $members([lindex $entry 1])] {
        lappend ordered [lindex $member 1]
      }
    }
    lappend ordered $last

    # stitch again from the second flop on, each scan input straight on the flop before
    set freed {}
    set before_hops [leaf_changes $flops]
    for {set position 1} {$position < [llength $ordered]} {incr position} {
      set flop [lindex $ordered $position]
      set scan_pin [$flop findITerm SI]
      set old [$scan_pin getNet]
      set new [[[lindex $ordered [expr {$position - 1}]] findITerm QN] getNet]
      if {$old ne $new} {
        $scan_pin disconnect
        $scan_pin connect $new
        lappend freed $old
      }
    }
    remove_unloaded_drivers $freed
    puts $report [format "chain %2d  flops %5d  leaves %4d  leaf changes %5d before, %5d after" $index \
      [llength $ordered] [llength $leaves] $before_hops [leaf_changes $ordered]]
  }
  close $report
  puts [read_file $::reports/scan_order.txt]
}

proc compare_keys {a b} {
  lassign [lindex $a 0] row_a key_a
  lassign [lindex $b 0] row_b key_b
  if {$row_a != $row_b} {
    return [expr {$row_a < $row_b ? -1 : 1}]
  }
  return [expr {$key_a < $key_b ? -1 : ($key_a > $key_b ? 1 : 0)}]
}

# neighbours in a chain on different clock leaf nets
proc leaf_changes {flops} {
  set changes 0
  set previous ""
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}
