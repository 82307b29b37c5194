# procedures of the functional eco's layout stages

# cells and connections of the layout, for the nets whose pins change
proc layout_state {} {
  set state [dict create]
  foreach instance [[block] getInsts] {
    dict set state instance [$instance getName] \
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
    dict set state net [$net getName] [lsort $pins]
  }
  return $state
}

# the wires of every net whose pins changed, or whose cells are new, resized or moved, are taken up
proc take_up_changed_nets {before after} {
  set changed_cells [dict create]
  dict for {name state} [dict get $after instance] {
    if {![dict exists $before instance $name] || [dict get $before instance $name] ne $state} {
      dict set changed_cells $name 1
    }
  }
  set taken 0
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $before net $name] || [dict get $before net $name] ne [dict get $after net $name]}]
    foreach terminal [$net getITerms] {
      if {[dict exists $changed_cells [[$terminal getInst] getName]]} {
        set changed 1
      }
    }
    if {$changed} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr taken
    }
  }
  puts "eco: [dict size $changed_cells] cells new, resized or moved, $taken nets routed again"
  return $taken
}

# every cell that is not new is locked while the new ones are legalized
proc place_new_cells {new_cells} {
  set locked {}
  foreach instance [[block] getInsts] {
    if {![dict exists $new_cells [$instance getName]] && [$instance getPlacementStatus] eq "PLACED"} {
      $instance setPlacementStatus LOCKED
      lappend locked $instance
    }
  }
  detailed_placement
  foreach instance $locked {
    $instance setPlacementStatus PLACED
  }
  check_placement
}

# markers of the router: their nets, and the nets of pins within reach, are routed again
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

proc route_markers_again {report reach rounds} {
  for {set round 1} {$round <= $rounds && [llength [marker_boxes $report]] > 0} {incr round} {
    set nets [dict create]
    foreach line [split [read_file $report] "\n"] {
      foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
        dict set nets $name 1
      }
    }
    foreach box [marker_boxes $report] {
      lassign [lmap value $box {database_units $value}] x1 y1 x2 y2
      set margin [database_units $reach]
      foreach instance [[block] getInsts] {
        set outline [$instance getBBox]
        if {[$outline xMax] < $x1 - $margin || [$outline xMin] > $x2 + $margin ||
            [$outline yMax] < $y1 - $margin || [$outline yMin] > $y2 + $margin} {
          continue
        }
        foreach terminal [$instance getITerms] {
          set net [$terminal getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] 1
          }
        }
      }
    }
    foreach name [dict keys $nets] {
      set net [[block] findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: round $round, [llength [marker_boxes $report]] markers, [dict size $nets] nets routed again"
    detailed_route -output_drc $report -bottom_routing_layer $::bottom_routing_layer \
      -droute_end_iter $::route_iterations -top_routing_layer $::top_routing_layer
  }
}

proc route_changed_nets {before report} {
  take_up_changed_nets $before [layout_state]
  global_route -end_incremental
  detailed_route -output_drc $report -bottom_routing_layer $::bottom_routing_layer \
    -droute_end_iter $::route_iterations -top_routing_layer $::top_routing_layer
  route_markers_again $report 2.0 3
}

proc read_name_list {path} {
  set names [dict create]
  foreach name [split [string trim [read_file $path]] "\n"] {
    dict set names $name 1
  }
  return $names
}
