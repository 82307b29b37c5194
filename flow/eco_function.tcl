source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

# the released routed database, without its fill
load_stage_corners start
remove_fillers
global_route -start_incremental
set before [layout_state]

# the edits: new nets, the copied cones' gates, new registers on the clock net of a neighbour,
# and the changed registers' inputs moved to their new cones
set new_cells [dict create]
set released {}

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

set new_registers {}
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

source $::env(FLOW_ECO_EDITS)

# gates that drive nothing any more are removed, back through their inputs
set removed {}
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

foreach name $released {
  sweep $name
}
puts "eco: [dict size $new_cells] cells added, [llength $removed] cells removed"
set channel [open $reports/eco_cells_added.txt w]
puts $channel [join [lsort [dict keys $new_cells]] "\n"]
close $channel
set channel [open $reports/eco_cells_removed.txt w]
puts $channel [join [lsort $removed] "\n"]
close $channel

# new cells start at the mean of the cells that they connect to, then are legalized with
# every other cell locked
proc connected_centre {instance} {
  set xs {}
  set ys {}
  foreach terminal [$instance getITerms] {
    set net [$terminal getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $instance && [$cell getPlacementStatus] ne "NONE"} {
        set box [$cell getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

for {set round 0} {$round < 6} {incr round} {
  foreach name [dict keys $new_cells] {
    set instance [[block] findInst $name]
    set centre [connected_centre $instance]
    if {[llength $centre] == 2} {
      $instance setLocation {*}$centre
      $instance setPlacementStatus PLACED
    }
  }
}
foreach name [dict keys $new_cells] {
  if {[[[block] findInst $name] getPlacementStatus] eq "NONE"} {
    error "eco: $name has no placed neighbour"
  }
}
global_connect
place_new_cells $new_cells

# once placed, each new register takes the clock leaf of the register nearest it, so that no
# leaf of the tree takes them all
foreach name $new_registers {
  set instance [[block] findInst $name]
  lassign [$instance getLocation] x y
  set terminal [$instance findITerm CLK]
  set leaf [nearest_register_clock $x $y clknet_leaf_*_clk]
  $terminal disconnect
  $terminal connect $leaf
  puts "eco: $name clocked from [$leaf getName]"
}

route_changed_nets $before $reports/eco_function_drc.rpt
save_stage eco_function
write_route_metrics eco_function $reports/eco_function_drc.rpt
