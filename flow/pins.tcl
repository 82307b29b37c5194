source [file join [file dirname [info script]] common.tcl]

load_stage 1_2_macros

set die [[block] getDieArea]
set die_w [microns [$die xMax]]
set die_h [microns [$die yMax]]
array set edge_name {north top south bottom east right west left}

# stretches of each edge that lie beside a macro's back
set closed {}
foreach macro [macro_instances] {
  set box [$macro getBBox]
  set x_low [expr {[microns [$box xMin]] - $macro_halo}]
  set y_low [expr {[microns [$box yMin]] - $macro_halo}]
  set x_high [expr {[microns [$box xMax]] + $macro_halo}]
  set y_high [expr {[microns [$box yMax]] + $macro_halo}]
  set reach [expr {$core_margin + $macro_halo + 0.01}]
  if {$x_low < $reach} {
    lappend closed [list west $y_low $y_high]
  }
  if {$x_high > $die_w - $reach} {
    lappend closed [list east $y_low $y_high]
  }
  if {$y_low < $reach} {
    lappend closed [list south $x_low $x_high]
  }
  if {$y_high > $die_h - $reach} {
    lappend closed [list north $x_low $x_high]
  }
}
set exclusions {}
foreach stretch $closed {
  lassign $stretch side low high
  lappend exclusions -exclude [format "%s:%.3f-%.3f" $edge_name($side) [expr {max($low, 0)}] $high]
}

# the ports named in an order list, each bus from its least significant bit
proc ports_in_order {names} {
  set ordered {}
  foreach name $names {
    set bits {}
    foreach terminal [[block] getBTerms] {
      set port [$terminal getName]
      if {$port eq $name} {
        lappend bits [list -1 $port]
      } elseif {[string match "${name}\\\[*\\\]" $port]} {
        set bit [string range $port [expr {[string length $name] + 1}] end-1]
        lappend bits [list $bit $port]
      }
    }
    if {[llength $bits] == 0} {
      error "no port is named $name"
    }
    foreach entry [lsort -integer -index 0 $bits] {
      lappend ordered [lindex $entry 1]
    }
  }
  return $ordered
}

if {[info exists south_order]} {
  set tracks [[[block] findTrackGrid [[[ord::get_db] getTech] findLayer $pin_layer_vertical]] getGridX]
  set track_step [microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]

  # south edge, spread over its length in order
  set south [ports_in_order $south_order]
  set span [expr {$die_w - 2 * $pin_edge_margin}]
  set pitch [expr {floor($span / [llength $south] / $track_step) * $track_step}]
  set x [expr {$pin_edge_margin + ($span - $pitch * ([llength $south] - 1)) / 2}]
  foreach port $south {
    place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }

  # north edge, around the clock at its middle
  set north [ports_in_order $north_order]
  set pitch [expr {$north_pitch_tracks * $track_step}]
  set x [expr {$die_w / 2 - [lsearch -exact $north $clock_port] * $pitch}]
  foreach port $north {
    place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x $die_h] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }

  set placed [concat $south $north]
  foreach terminal [[block] getBTerms] {
    if {[lsearch -exact $placed [$terminal getName]] < 0} {
      error "port [$terminal getName] is in no order list"
    }
  }
} else {
  # ports by side
  foreach terminal [[block] getBTerms] {
    set port [$terminal getName]
    foreach rule $pin_sides {
      lassign $rule pattern side
      if {[string match $pattern $port]} {
        lappend ports($side) $port
        break
      }
    }
  }

  # the clock pin is the tree's tap: the middle of its side's open stretch
  foreach side [array names ports] {
    if {[lsearch -exact $ports($side) $clock_port] < 0} {
      continue
    }
    set length [expr {$side in {north south} ? $die_w : $die_h}]
    set low 0.0
    set high $length
    set open_low 0.0
    foreach stretch $closed {
      lassign $stretch closed_side closed_low closed_high
      if {$closed_side ne $side} {
        continue
      }
      if {$closed_low <= $core_margin + $macro_halo} {
        set low [expr {max($low, $closed_high)}]
      } elseif {$closed_high >= $length - $core_margin - $macro_halo} {
        set high [expr {min($high, $closed_low)}]
      }
    }
    set middle [expr {($low + $high) / 2.0}]
    switch $side {
      north {place_pin -pin_name $clock_port -layer $pin_layer_vertical -location [list $middle $die_h] -force_to_die_boundary}
      south {place_pin -pin_name $clock_port -layer $pin_layer_vertical -location [list $middle 0] -force_to_die_boundary}
      east {place_pin -pin_name $clock_port -layer $pin_layer_horizontal -location [list $die_w $middle] -force_to_die_boundary}
      west {place_pin -pin_name $clock_port -layer $pin_layer_horizontal -location [list 0 $middle] -force_to_die_boundary}
    }
    set ports($side) [lsearch -all -inline -not -exact $ports($side) $clock_port]
  }

  # the other ports by wire length, each on its side
  foreach side [array names ports] {
    set_io_pin_constraint -pin_names $ports($side) -region $edge_name($side):*
  }
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance 1 -min_distance_in_tracks {*}$exclusions
}

save_stage 1_3_pins
