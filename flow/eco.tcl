source [file join [file dirname [info script]] common.tcl]

# a repair round on the routed database: the last setup, hold and slew misses are mended on
# extracted wires, and only the nets that the repair touched are routed again
load_stage_corners 5_2_route
free_scan_enable
unset_dont_use $hold_cells

# nets of the markers that the detailed route left are routed again first, since a short or an
# open stops the extraction; should it still refuse the layout, the repair runs on the global
# routes' estimates
set marked 0
if {[file exists $reports/route_drc.rpt]} {
  foreach line [split [read_file $reports/route_drc.rpt] "\n"] {
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
      set net [[block] findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr marked
      }
    }
  }
}
if {$marked > 0} {
  puts "eco: $marked nets of markers routed again"
  detailed_route -output_drc $reports/eco_markers_drc.rpt -bottom_routing_layer $bottom_routing_layer \
    -droute_end_iter $route_iterations -top_routing_layer $top_routing_layer
}
if {[catch {extract_for_timing $results/5_2_route.spef} message]} {
  puts "eco: no extraction ($message), estimates from the global routes"
  estimate_parasitics -global_routing
}
write_stage_metrics 5_3_eco_before

# every signal port meets buffers or inverters alone: a repair that remaps a port buffer into its
# load leaves the port on logic, which the sign-off command fails; such loads, or such a driver,
# get a new port buffer
proc buffer_bare_ports {buffer} {
  set clocks {clk pclk}
  set added 0
  foreach port [[block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net isSpecial] || [lsearch $clocks [$port getName]] >= 0} {
      continue
    }
    set bare {}
    set driver ""
    foreach terminal [$net getITerms] {
      set master [[$terminal getInst] getMaster]
      if {[$master isBlock] || [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
        continue
      }
      if {[$terminal isOutputSignal]} {
        set driver $terminal
      } else {
        lappend bare [sta::find_pin [[$terminal getInst] getName]/[[$terminal getMTerm] getName]]
      }
    }
    if {[$port getIoType] eq "INPUT" && [llength $bare] > 0} {
      insert_buffer -buffer_cell $buffer -load_pins $bare \
        -buffer_name port_buffer_$added -net_name port_net_$added
      incr added
    } elseif {[$port getIoType] eq "OUTPUT" && $driver ne ""} {
      insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] \
        -buffer_name port_buffer_$added -net_name port_net_$added
      incr added
    }
  }
  puts "ports buffered again: $added"
}

# cells and connections before the repair
proc layout_snapshot {} {
  set snapshot [dict create]
  foreach instance [[block] getInsts] {
    dict set snapshot instance [$instance getName] \
      [list [[$instance getMaster] getName] [$instance getLocation] [$instance getOrient]]
  }
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach terminal [$net getITerms] {
      lappend pins [[$terminal getInst] getName]/[[$terminal getMTerm] getName]
    }
    dict set snapshot net [$net getName] [lsort $pins]
  }
  return $snapshot
}
set before_repair [layout_snapshot]

# delay cells behind the input ports: hold repair before routing leaves more delay on these paths
# than the routed fast corner needs, at the cost of their setup. Where a port's setup slack is under
# the reserve, delay cells on its chain are taken out, the fastest first, while the port's worst
# hold slack keeps the margin
proc hold_chain {port} {
  set chain {}
  set net [$port getNet]
  while {$net ne "NULL"} {
    set loads {}
    foreach terminal [$net getITerms] {
      if {[$terminal isInputSignal]} {
        lappend loads [$terminal getInst]
      }
    }
    if {[llength $loads] != 1 || ![regexp {^(HB|BUF)} [[[lindex $loads 0] getMaster] getName] master]} {
      break
    }
    set instance [lindex $loads 0]
    if {$master eq "HB" && [string match hold* [$instance getName]]} {
      lappend chain $instance
    }
    set net [[$instance findITerm Y] getNet]
  }
  return $chain
}

proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -scene fast $pin}
  if {![regexp {\^\) r (-?[0-9.]+):} $text -> early]} {
    error "no rising arrival at [get_full_name $pin]"
  }
  return $early
}

proc trim_port_hold_cells {reserve margin} {
  set removed {}
  foreach port [[block] getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL" || [[$port getNet] isSpecial]} {
      continue
    }
    set chain [hold_chain $port]
    if {[llength $chain] == 0} {
      continue
    }
    set pin [get_ports [$port getName]]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup eq "INF" || $hold eq "INF" || $setup >= $reserve} {
      continue
    }
    set cells {}
    foreach instance $chain {
      set name [$instance getName]
      lappend cells [list [expr {[rise_arrival [get_pins $name/Y]] - [rise_arrival [get_pins $name/A]]}] $name]
    }
    set budget [expr {$hold - $margin}]
    foreach cell [lsort -real -index 0 $cells] {
      lassign $cell delay name
      if {$delay > $budget} {
        break
      }
      set budget [expr {$budget - $delay}]
      lappend removed $name
    }
  }
  if {[llength $removed] > 0} {
    remove_buffers {*}$removed
  }
  puts "eco: [llength $removed] delay cells taken out behind input ports"
}

global_route -start_incremental
if {[info exists port_setup_reserve]} {
  trim_port_hold_cells $port_setup_reserve [expr {$eco_hold_margin + $port_hold_allowance}]
}
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
set before [instance_names]
repair_timing -hold -hold_margin $eco_hold_margin
record_hold_cells $before
buffer_bare_ports $port_buffer
detailed_placement

# wires of the nets whose pins changed or moved are taken up
set after_repair [layout_snapshot]
set moved {}
dict for {name state} [dict get $after_repair instance] {
  if {![dict exists $before_repair instance $name] || [dict get $before_repair instance $name] ne $state} {
    dict set moved $name 1
  }
}
set touched 0
foreach net [[block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $before_repair net $name] || [dict get $before_repair net $name] ne [dict get $after_repair net $name]}]
  if {!$changed} {
    foreach terminal [$net getITerms] {
      if {[dict exists $moved [[$terminal getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}

puts "eco: [dict size $moved] cells new, resized or moved, $touched nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -droute_end_iter $route_iterations \
  -top_routing_layer $top_routing_layer

# a marker that the router keeps at a crowded pin edge: the marked nets, and the nets of every
# pin within 2 um of the marker, are taken up and routed again, up to three rounds
proc marker_boxes {report} {
  set boxes {}
  if {[file exists $report]} {
    foreach line [split [read_file $report] "\n"] {
      if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x1 y1 x2 y2]} {
        lappend boxes [list $x1 $y1 $x2 $y2]
      }
    }
  }
  return $boxes
}

proc take_up_marked_nets {report reach} {
  set nets [dict create]
  foreach line [split [read_file $report] "\n"] {
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
      dict set nets $name 1
    }
  }
  foreach box [marker_boxes $report] {
    lassign $box x1 y1 x2 y2
    set x1 [database_units [expr {$x1 - $reach}]]
    set y1 [database_units [expr {$y1 - $reach}]]
    set x2 [database_units [expr {$x2 + $reach}]]
    set y2 [database_units [expr {$y2 + $reach}]]
    foreach instance [[block] getInsts] {
      set outline [$instance getBBox]
      if {[$outline xMax] < $x1 || [$outline xMin] > $x2 || [$outline yMax] < $y1 || [$outline yMin] > $y2} {
        continue
      }
      foreach terminal [$instance getITerms] {
        set net [$terminal getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        set pin [$terminal getBBox]
        if {[$pin xMax] >= $x1 && [$pin xMin] <= $x2 && [$pin yMax] >= $y1 && [$pin yMin] <= $y2} {
          dict set nets [$net getName] 1
        }
      }
    }
  }
  set taken 0
  foreach name [dict keys $nets] {
    set net [[block] findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  return $taken
}

for {set round 1} {$round <= 3 && [llength [marker_boxes $reports/eco_drc.rpt]] > 0} {incr round} {
  set taken [take_up_marked_nets $reports/eco_drc.rpt 2.0]
  puts "eco: round $round, [llength [marker_boxes $reports/eco_drc.rpt]] markers, $taken nets routed again"
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom_routing_layer \
    -droute_end_iter $route_iterations -top_routing_layer $top_routing_layer
}

save_stage 5_3_eco
write_route_metrics 5_3_eco $reports/eco_drc.rpt
extract_for_timing $results/5_3_eco.spef
write_stage_metrics 5_3_eco
