set level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_5_place_detail"}]

# the failing cases in tests/cases bring settings of their own
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings_$level.tcl"}]
source $settings
read_db $results/$stage.odb

# the specification's floorplan and scan targets
set utilization_goal 0.54
set utilization_tolerance_goal 0.02
set partition_top_layer M5
set top_top_layer M7
set partition_chains 4
set top_chains {clk 4 pclk 1}
set first_stage_pattern {*sync*stage\\\[0\\\]*}
set south_groups {pay_ hdr_ unx_ post_ cpl_ hwr_}
set north_ports {clk rst_n pclk presetn apb_* scan_*}
set delivery_sides {pay_ west hwr_ east cpl_ south unx_ south dlv_ north cfg_ north}
set bank_port_side east

set failures 0
proc result {name passed detail} {
  if {$passed} {
    puts "CHECK $name PASS $detail"
  } else {
    puts "CHECK $name FAIL $detail"
    incr ::failures
  }
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::units}]
}
set die [$block getDieArea]
set die_w [microns [$die xMax]]
set die_h [microns [$die yMax]]
set core [$block getCoreArea]

proc layer_number {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# the side of the die that a port's pin lies on
proc pin_side {terminal} {
  set box [$terminal getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set distances [list [list west $x] [list east [expr {$::die_w - $x}]] [list south $y] [list north [expr {$::die_h - $y}]]]
  return [lindex [lsort -real -index 1 $distances] 0 0]
}

proc pin_x {terminal} {
  set box [$terminal getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc pin_y {terminal} {
  set box [$terminal getBBox]
  return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set macros {}
set memories {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    lappend macros $instance
    if {[string match fakeram* [[$instance getMaster] getName]]} {
      lappend memories $instance
    }
  }
}

# settings against the targets
result settings_utilization [expr {abs($target_utilization - $utilization_goal) < 1e-6}] \
  "target $target_utilization, specification $utilization_goal"
set allowed_layer [expr {$level eq "tme_top" ? $top_top_layer : $partition_top_layer}]
set highest [lindex [split $signal_layers -] 1]
result settings_layers [expr {[layer_number $highest] <= [layer_number $allowed_layer] && $highest eq $top_routing_layer}] \
  "signal layers $signal_layers, top routing layer $top_routing_layer, allowed up to $allowed_layer"
if {$level eq "tme_top"} {
  set wanted_chains [expr {[dict get $top_chains clk] + [dict get $top_chains pclk]}]
} else {
  set wanted_chains $partition_chains
}
set configured 0
foreach domain $scan_chains {
  incr configured [llength [lindex $domain 1]]
}
result settings_chains [expr {$configured == $wanted_chains}] "$configured chains set, $wanted_chains wanted"

# utilization of the partitions
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set used [expr {$used + $area}]
}
set utilization [expr {$used / $core_area}]
if {$level ne "tme_top"} {
  result utilization [expr {abs($utilization - $utilization_goal) <= $utilization_tolerance_goal}] \
    [format "%.4f of %.1f um2, specification %.2f +- %.2f" $utilization $core_area $utilization_goal $utilization_tolerance_goal]
} else {
  puts [format "CHECK utilization INFO %.4f of %.1f um2 (the top is not held to it)" $utilization $core_area]
}

# keep-outs: no cell within the halo of a macro
set intruders 0
set example ""
foreach macro $macros {
  set box [$macro getBBox]
  set halo [expr {round($macro_halo * $units) - 1}]
  set x_low [expr {[$box xMin] - $halo}]
  set y_low [expr {[$box yMin] - $halo}]
  set x_high [expr {[$box xMax] + $halo}]
  set y_high [expr {[$box yMax] + $halo}]
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock] || ![$instance isPlaced]} {
      continue
    }
    set cell [$instance getBBox]
    if {[$cell xMax] > $x_low && [$cell xMin] < $x_high && [$cell yMax] > $y_low && [$cell yMin] < $y_high} {
      incr intruders
      if {$example eq ""} {
        set example "[$instance getName] beside [$macro getName]"
      }
    }
  }
}
result keep_out [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro $example"

# memories: pins on one vertical edge, facing the logic
foreach memory $memories {
  set master [$memory getMaster]
  set box [$memory getBBox]
  set west 0
  set east 0
  foreach terminal [$memory getITerms] {
    if {[[$terminal getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$terminal getBBox]
    if {[$pin xMin] == [$box xMin]} {
      incr west
    } elseif {[$pin xMax] == [$box xMax]} {
      incr east
    }
  }
  set side [expr {$west > $east ? "west" : "east"}]
  set edge [microns [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]]
  set room [expr {$side eq "west" ? $edge - [microns [$core xMin]] : [microns [$core xMax]] - $edge}]
  set facing ""
  foreach other $memories {
    if {$other eq $memory} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {$side eq "west" && [$other_box xMax] <= [$box xMin]} {
      set gap [expr {$edge - [microns [$other_box xMax]]}]
    } elseif {$side eq "east" && [$other_box xMin] >= [$box xMax]} {
      set gap [expr {[microns [$other_box xMin]] - $edge}]
    } else {
      continue
    }
    if {$gap < $room} {
      set room $gap
      set facing [$other getName]
    }
  }
  result orientation:[$memory getName] [expr {$room >= $narrow_gap}] \
    [format "%s pins face %s with %.1f um of room before %s (at least %.1f)" [$memory getOrient] $side $room \
      [expr {$facing eq "" ? "the core edge" : $facing}] $narrow_gap]
}

# pins
set misplaced {}
if {$level eq "tme_bank"} {
  foreach terminal [$block getBTerms] {
    set port [$terminal getName]
    if {[string match req_* $port] || [string match rsp_* $port]} {
      if {[pin_side $terminal] ne $bank_port_side} {
        lappend misplaced "$port [pin_side $terminal]"
      }
    }
  }
  result pin_sides [expr {[llength $misplaced] == 0}] "req_ and rsp_ on the $bank_port_side edge: [lrange $misplaced 0 4]"
} elseif {$level eq "tme_delivery"} {
  foreach terminal [$block getBTerms] {
    set port [$terminal getName]
    foreach {prefix side} $delivery_sides {
      if {[string match $prefix* $port] && [pin_side $terminal] ne $side} {
        lappend misplaced "$port [pin_side $terminal]"
      }
    }
  }
  result pin_sides [expr {[llength $misplaced] == 0}] "pay_ west, hwr_ east, cpl_ unx_ south, dlv_ cfg_ north: [lrange $misplaced 0 4]"
  set clock_x [pin_x [$block findBTerm clk]]
  result clock_pin [expr {[pin_side [$block findBTerm clk]] eq "north" && abs($clock_x - $die_w / 2) < 1.0}] \
    [format "clk at x %.3f of %.3f on the north edge" $clock_x $die_w]
} else {
  # south edge: groups in order, each bus from its least significant bit
  set previous_group_end -1.0
  set order_faults {}
  foreach prefix $south_groups {
    set xs {}
    foreach terminal [$block getBTerms] {
      set port [$terminal getName]
      if {![string match $prefix* $port]} {
        continue
      }
      if {[pin_side $terminal] ne "south"} {
        lappend misplaced "$port [pin_side $terminal]"
        continue
      }
      lappend xs [pin_x $terminal]
      if {[regexp {^(.*)\[(\d+)\]$} $port -> bus bit]} {
        lappend bits($bus) [list $bit [pin_x $terminal]]
      }
    }
    if {[llength $xs] == 0} {
      lappend order_faults "no $prefix port on the south edge"
      continue
    }
    set xs [lsort -real $xs]
    if {[lindex $xs 0] <= $previous_group_end} {
      lappend order_faults "$prefix starts west of the group before it"
    }
    set previous_group_end [lindex $xs end]
  }
  foreach bus [array names bits] {
    set last -1.0
    foreach entry [lsort -integer -index 0 $bits($bus)] {
      if {[lindex $entry 1] <= $last} {
        lappend order_faults "$bus bit [lindex $entry 0] is west of the bit below it"
        break
      }
      set last [lindex $entry 1]
    }
  }
  result pin_sides [expr {[llength $misplaced] == 0}] "wide ports on the south edge: [lrange $misplaced 0 4]"
  result pin_order [expr {[llength $order_faults] == 0}] "south order [join $south_groups {, }], buses LSB first: [lrange $order_faults 0 3]"

  # north middle
  set outside {}
  foreach terminal [$block getBTerms] {
    set port [$terminal getName]
    foreach pattern $north_ports {
      if {[string match $pattern $port] || [string match $pattern\\\[* $port]} {
        if {[pin_side $terminal] ne "north" || abs([pin_x $terminal] - $die_w / 2) > $die_w / 6} {
          lappend outside $port
        }
      }
    }
  }
  set clock_x [pin_x [$block findBTerm clk]]
  result north_pins [expr {[llength $outside] == 0 && abs($clock_x - $die_w / 2) < 1.0}] \
    [format "clocks, resets, apb and scan in the middle third of the north edge, clk at %.3f of %.3f: %s" \
      $clock_x $die_w [lrange $outside 0 4]]

  # partitions keep their ports towards the centre column
  foreach partition $macros {
    if {[[$partition getMaster] getName] ne "tme_bank"} {
      continue
    }
    set box [$partition getBBox]
    set centre_side [expr {[microns [$box xMin]] < $die_w / 2 ? "east" : "west"}]
    set away 0
    foreach terminal [$partition getITerms] {
      set name [[$terminal getMTerm] getName]
      if {![string match req_* $name] && ![string match rsp_* $name]} {
        continue
      }
      set pin [$terminal getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? "west" : "east"}]
      if {$side ne $centre_side} {
        incr away
      }
    }
    result partition_ports:[$partition getName] [expr {$away == 0}] "[$partition getOrient], $away req_ and rsp_ pins away from the centre column"
  }
}

# routing layers: pins and wires of signals, and the supply
set highest_pin 0
foreach terminal [$block getBTerms] {
  if {[$terminal getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$terminal getBPins] {
    foreach box [$pin getBoxes] {
      set highest_pin [expr {max($highest_pin, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
result pin_layers [expr {$highest_pin <= [layer_number $allowed_layer]}] "highest pin layer M$highest_pin, allowed $allowed_layer"
set highest_supply 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set highest_supply [expr {max($highest_supply, [$layer getRoutingLevel])}]
      }
    }
  }
}
set allowed_supply [expr {$level eq "tme_top" ? 9 : [layer_number $partition_top_layer]}]
result supply_layers [expr {$highest_supply > 0 && $highest_supply <= $allowed_supply}] \
  "highest supply layer M$highest_supply, allowed M$allowed_supply"

# scan chains: from each scan input through the flops to the scan output of the same index
proc chain_clock {instance} {
  set net [[$instance findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach terminal [$net getBTerms] {
      return [$terminal getName]
    }
    set driver ""
    foreach terminal [$net getITerms] {
      if {[$terminal isOutputSignal]} {
        set driver [$terminal getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach terminal [$driver getITerms] {
      if {[$terminal isInputSignal] && [[$terminal getMTerm] getName] in {A CLK GCLK}} {
        set next [$terminal getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# scan inputs and ports that a net reaches, through the buffers that repair and port
# buffering put on it
proc scan_loads {net} {
  set inputs {}
  set ports {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach current $nets {
      if {$current eq "NULL"} {
        continue
      }
      foreach terminal [$current getBTerms] {
        lappend ports [$terminal getName]
      }
      foreach load [$current getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set instance [$load getInst]
        set master [[$instance getMaster] getName]
        if {[[$load getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
          lappend inputs $instance
        } elseif {[string match *BUF* $master] || [string match *INV* $master] || [string match HB* $master]} {
          foreach terminal [$instance getITerms] {
            if {[$terminal isOutputSignal]} {
              lappend next_nets [$terminal getNet]
            }
          }
        }
      }
    }
    set nets $next_nets
  }
  return [list $inputs $ports]
}

set scan_flops 0
foreach instance [$block getInsts] {
  if {[string match SDFH* [[$instance getMaster] getName]]} {
    incr scan_flops
  }
}
set stitched 0
set chains 0
array set clock_chains {}
foreach terminal [$block getBTerms] {
  set port [$terminal getName]
  if {![regexp {^scan_in\[(\d+)\]$} $port -> index]} {
    continue
  }
  set net [$terminal getNet]
  set length 0
  set last ""
  set clock ""
  set reaches 0
  set stop ""
  while {$length <= $scan_flops} {
    lassign [scan_loads $net] inputs ports
    if {[lsearch -exact $ports "scan_out\[$index\]"] >= 0} {
      set reaches 1
    }
    if {[llength $inputs] != 1} {
      set stop "[llength $inputs] scan inputs after [expr {$last eq "" ? "the port" : [$last getName]}]"
      break
    }
    set last [lindex $inputs 0]
    incr length
    if {$clock eq ""} {
      set clock [chain_clock $last]
    }
    set net [[$last findITerm QN] getNet]
  }
  if {$length == 0} {
    continue
  }
  set bad_end [string match $first_stage_pattern [$last getName]]
  result chain:$index [expr {$reaches && !$bad_end}] \
    "$length flops clocked by $clock, [expr {$reaches ? "ends at" : "does not reach"}] scan_out\[$index\][expr {$reaches ? "" : " ($stop)"}][expr {$bad_end ? ", ends on a synchronizer's first stage" : ""}]"
  incr chains
  incr stitched $length
  incr clock_chains($clock)
}
result chain_count [expr {$chains == $wanted_chains}] "$chains stitched chains, $wanted_chains wanted"
if {$level eq "tme_top"} {
  foreach {clock count} $top_chains {
    set found [expr {[info exists clock_chains($clock)] ? $clock_chains($clock) : 0}]
    result chain_domain:$clock [expr {$found == $count}] "$found chains clocked by $clock, $count wanted"
  }
}
result chain_cover [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops in chains"

puts "CHECK summary [expr {$failures == 0 ? "PASS" : "FAIL"}] $failures failed"
if {$failures > 0} {
  exit 1
}
