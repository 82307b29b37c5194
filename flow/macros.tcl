source [file join [file dirname [info script]] common.tcl]

load_stage 1_1_floorplan

set core [[block] getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_w [expr {[microns [$core xMax]] - $core_x}]
set core_h [expr {[microns [$core yMax]] - $core_y}]
set site_width [microns [[[lindex [[block] getRows] 0] getSite] getWidth]]

# sizes and pin sides of the masters
foreach macro [macro_instances] {
  set master [$macro getMaster]
  set name [$master getName]
  set width($name) [microns [$master getWidth]]
  set height($name) [microns [$master getHeight]]
  set pins_west 0
  set pins_east 0
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$terminal getBBox]
    if {[$box xMin] == 0} {
      incr pins_west
    } elseif {[$box xMax] == [$master getWidth]} {
      incr pins_east
    }
  }
  set native_side($name) [expr {$pins_west >= $pins_east ? "west" : "east"}]
  lappend instances($name) $macro
}

# the nearest shift that puts a macro's pins on the routing tracks
proc track_shift {instance direction} {
  foreach terminal [$instance getITerms] {
    set port [$terminal getMTerm]
    if {[$port getSigType] ne "SIGNAL"} {
      continue
    }
    set layer [[lindex [[lindex [$port getMPins] 0] getGeometry] 0] getTechLayer]
    if {[$layer getDirection] ne $direction} {
      continue
    }
    set grid [[block] findTrackGrid $layer]
    set box [$terminal getBBox]
    if {$direction eq "HORIZONTAL"} {
      set tracks [$grid getGridY]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set tracks [$grid getGridX]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set origin [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $origin}]
    set shift [expr {($origin - $centre) % $step}]
    return [list [expr {$shift > $step / 2 ? $shift - $step : $shift}] $step]
  }
  return {0 0}
}

# place each instance in its slot
foreach slot $macro_slots {
  lassign $slot master x_offset y_offset side
  if {![info exists instances($master)] || [llength $instances($master)] == 0} {
    error "no instance of $master is left for the slot {$slot}"
  }
  set macro [lindex $instances($master) 0]
  set instances($master) [lrange $instances($master) 1 end]
  set x [expr {$core_x + round(([expr $x_offset]) / $site_width) * $site_width}]
  set y [expr {$core_y + [expr $y_offset]}]
  if {$side in {R0 MX MY R180}} {
    set orientation $side
  } else {
    set orientation [expr {$side eq $native_side($master) ? "R0" : "MY"}]
  }
  place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation -exact

  # a shift that would leave the core goes the other way
  set core_box [[block] getCoreArea]
  lassign [$macro getLocation] x_units y_units
  set box [$macro getBBox]
  lassign [track_shift $macro VERTICAL] shift step
  if {[$box xMin] + $shift < [$core_box xMin]} {
    set shift [expr {$shift + $step}]
  } elseif {[$box xMax] + $shift > [$core_box xMax]} {
    set shift [expr {$shift - $step}]
  }
  set x_units [expr {$x_units + $shift}]
  lassign [track_shift $macro HORIZONTAL] shift step
  if {[$box yMin] + $shift < [$core_box yMin]} {
    set shift [expr {$shift + $step}]
  } elseif {[$box yMax] + $shift > [$core_box yMax]} {
    set shift [expr {$shift - $step}]
  }
  set y_units [expr {$y_units + $shift}]
  $macro setPlacementStatus PLACED
  $macro setLocation $x_units $y_units
  $macro setPlacementStatus FIRM
  set box [$macro getBBox]
  puts [format "macro %-40s %-18s at %8.3f %8.3f %-4s pins %s" [$macro getName] $master \
    [microns [$box xMin]] [microns [$box yMin]] $orientation $side]
}
foreach master [array names instances] {
  if {[llength $instances($master)] > 0} {
    error "[llength $instances($master)] instances of $master have no slot"
  }
}

# keep-out around every macro
foreach macro [macro_instances] {
  set box [$macro getBBox]
  set x_low [expr {max([microns [$box xMin]] - $macro_halo, $core_x)}]
  set y_low [expr {max([microns [$box yMin]] - $macro_halo, $core_y)}]
  set x_high [expr {min([microns [$box xMax]] + $macro_halo, $core_x + $core_w)}]
  set y_high [expr {min([microns [$box yMax]] + $macro_halo, $core_y + $core_h)}]
  create_blockage -region [list $x_low $y_low $x_high $y_high] -inst [$macro getName]
}

# the side that carries a macro's pins may keep placement further off, so that the wires from
# the pins nearest its corners have room to leave before they meet cells; the strip is soft,
# since the rows' end caps and taps stand in it
proc pin_side {macro} {
  set box [$macro getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set west 0
  set east 0
  foreach terminal [$macro getITerms] {
    if {[[$terminal getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$terminal getBBox] xMax] < $middle} {
      incr west
    } else {
      incr east
    }
  }
  return [expr {$west >= $east ? "west" : "east"}]
}
if {[info exists pin_side_halo]} {
  foreach macro [macro_instances] {
    set box [$macro getBBox]
    set y_low [expr {max([microns [$box yMin]] - $macro_halo, $core_y)}]
    set y_high [expr {min([microns [$box yMax]] + $macro_halo, $core_y + $core_h)}]
    if {[pin_side $macro] eq "west"} {
      set x_high [expr {[microns [$box xMin]] - $macro_halo}]
      set x_low [expr {max([microns [$box xMin]] - $pin_side_halo, $core_x)}]
    } else {
      set x_low [expr {[microns [$box xMax]] + $macro_halo}]
      set x_high [expr {min([microns [$box xMax]] + $pin_side_halo, $core_x + $core_w)}]
    }
    if {$x_high > $x_low} {
      create_blockage -region [list $x_low $y_low $x_high $y_high] -soft
    }
  }
}

save_stage 1_2_macros
