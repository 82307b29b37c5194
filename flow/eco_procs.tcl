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

# edits of the functional eco, made in the database
proc eco_net {name} {
  odb::dbNet_create [block] $name
}

proc eco_source {connection} {
  set net [[block] findNet [lindex $connection 1]]
  if {$net eq "NULL"} {
    error "eco: no net [lindex $connection 1]"
  }
  return $net
}

proc eco_cell {name master connections} {
  set library_master [[ord::get_db] findMaster $master]
  if {$library_master eq "NULL"} {
    error "eco: no master $master"
  }
  set instance [odb::dbInst_create [block] $library_master $name]
  foreach {pin connection} $connections {
    [$instance findITerm $pin] connect [eco_source $connection]
  }
  dict set ::new_cells $name 1
  return $instance
}

proc eco_register {name master connections neighbour} {
  set instance [eco_cell $name $master $connections]
  [$instance findITerm CLK] connect [[[[block] findInst $neighbour] findITerm CLK] getNet]
  lappend ::new_registers $name
}

proc eco_target {name pin connection} {
  set instance [[block] findInst $name]
  if {$instance eq "NULL"} {
    error "eco: no cell $name"
  }
  set terminal [$instance findITerm $pin]
  lappend ::released [[$terminal getNet] getName]
  $terminal disconnect
  $terminal connect [eco_source $connection]
}

# gates that drive nothing any more are removed, back through their inputs
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach terminal [$net getITerms] {
    if {[$terminal isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc sweep {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [loads $net] > 0} {
    return
  }
  set driver ""
  foreach terminal [$net getITerms] {
    if {[$terminal isOutputSignal]} {
      set driver [$terminal getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock] ||
      [regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|FILL|DECAP)} [[$driver getMaster] getName]]} {
    return
  }
  foreach terminal [$driver getITerms] {
    if {[$terminal isOutputSignal] && [$terminal getNet] ne "NULL" && [loads [$terminal getNet]] > 0} {
      return
    }
  }
  set inputs {}
  set outputs {}
  foreach terminal [$driver getITerms] {
    set driven [$terminal getNet]
    if {$driven eq "NULL" || [$driven isSpecial]} {
      continue
    }
    if {[$terminal isInputSignal]} {
      lappend inputs [$driven getName]
    } elseif {[$terminal isOutputSignal]} {
      lappend outputs $driven
    }
  }
  lappend ::removed [$driver getName]
  odb::dbInst_destroy $driver
  foreach driven $outputs {
    if {[llength [$driven getITerms]] == 0 && [llength [$driven getBTerms]] == 0} {
      odb::dbNet_destroy $driven
    }
  }
  foreach input $inputs {
    sweep $input
  }
}

# the edits of the file that scripts/eco_cones.py wrote, and the sweep of the old cones
proc apply_eco_edits {path} {
  set ::new_cells [dict create]
  set ::new_registers {}
  set ::released {}
  set ::removed {}
  source $path
  foreach name $::released {
    sweep $name
  }
}
