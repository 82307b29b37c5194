source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

# the released routed database, without its fill
load_stage_corners start
remove_fillers
global_route -start_incremental
set before [layout_state]

# the edits: new nets, the copied cones' gates, new registers on the clock net of a neighbour,
# and the changed registers' inputs moved to their new cones; then the gates that drive nothing
# any more are removed
apply_eco_edits $::env(FLOW_ECO_EDITS)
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
  [[[block] findInst $name] findITerm CLK] disconnect
}
set leaves {}
foreach name $new_registers {
  lassign [[[block] findInst $name] getLocation] x y
  lappend leaves [nearest_register_clock $x $y clknet_leaf_*_clk]
}
foreach name $new_registers leaf $leaves {
  [[[block] findInst $name] findITerm CLK] connect $leaf
  puts "eco: $name clocked from [$leaf getName]"
}

route_changed_nets $before $reports/eco_function_drc.rpt
save_stage eco_function
write_route_metrics eco_function $reports/eco_function_drc.rpt
