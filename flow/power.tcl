source [file join [file dirname [info script]] common.tcl]

load_stage 2_1_scan_swap

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
foreach strap $upper_straps {
  lassign $strap layer width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}
foreach connection $upper_connections {
  lassign $connection lower upper cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# memories: the core straps run over them and meet their M4 supply pins
if {[llength $macro_masters] > 0} {
  define_pdn_grid -name memories -macro -cells $macro_masters -halo $macro_halo -voltage_domains CORE
  add_pdn_connect -grid memories -layers [list M4 $strap_layer]
  foreach connection $memory_connections {
    lassign $connection lower upper cut_pitch
    add_pdn_connect -grid memories -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# partitions: their M5 supply pins meet the upper straps
if {[llength $block_masters] > 0} {
  define_pdn_grid -name partitions -macro -cells $block_masters -halo 0 -voltage_domains CORE
  foreach connection $block_connections {
    lassign $connection lower upper cut_pitch
    if {$cut_pitch eq ""} {
      add_pdn_connect -grid partitions -layers [list $lower $upper]
    } else {
      add_pdn_connect -grid partitions -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
  }
}

pdngen

# rails that the straps leave unfed: where pins on the strap layer stand at the core's edge, the
# straps stop short of the edge row's outer rail, which is then fed only along M1 and M2 from its
# far ends. The rows beside such a stretch take no cells: a hard placement blockage covers each
# stretch without a rail-to-strap via that is longer than two strap pitches.
proc rail_vias {net_name y} {
  set xs {}
  foreach wire [[[block] findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M2"} {
        continue
      }
      lassign [$box getViaXY] x via_y
      if {$via_y == $y} {
        lappend xs $x
      }
    }
  }
  return [lsort -integer $xs]
}
proc has_rail {net_name y} {
  foreach wire [[[block] findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M2" && [$box yMin] < $y && [$box yMax] > $y} {
        return 1
      }
    }
  }
  return 0
}
set core [[block] getCoreArea]
set row_height_dbu [[[lindex [[block] getRows] 0] getSite] getHeight]
set longest_gap [database_units [expr {2 * $strap_pitch}]]
set report [open $reports/unfed_rails.txt w]
foreach edge [list [list [$core yMin] [$core yMin]] [list [$core yMax] [expr {[$core yMax] - $row_height_dbu}]]] {
  lassign $edge rail_y row_low
  foreach net_name {VDD VSS} {
    if {![has_rail $net_name $rail_y]} {
      continue
    }
    set xs [concat [list [$core xMin]] [rail_vias $net_name $rail_y] [list [$core xMax]]]
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
      if {$right - $left <= $longest_gap} {
        continue
      }
      # only the stretch that rows cover; rows are already cut around macros and partitions
      foreach row [[block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] != $row_low} {
          continue
        }
        set low [expr {max($left, [$box xMin])}]
        set high [expr {min($right, [$box xMax])}]
        if {$high - $low <= $longest_gap} {
          continue
        }
        puts $report [format "%s rail at y %.3f unfed from x %.3f to %.3f: row %s blocked there" \
          $net_name [microns $rail_y] [microns $low] [microns $high] [$row getName]]
        # the row's taps stay, so the blockage runs between them
        set edges [list $low]
        foreach instance [[block] getInsts] {
          set cell [$instance getBBox]
          if {[$instance isFixed] && [$cell yMin] == [$box yMin] && [$cell xMax] > $low && [$cell xMin] < $high} {
            lappend edges [expr {max([$cell xMin], $low)}] [expr {min([$cell xMax], $high)}]
          }
        }
        lappend edges $high
        set edges [lsort -integer $edges]
        foreach {from to} $edges {
          if {$to > $from} {
            odb::dbBlockage_create [block] $from [$box yMin] $to [$box yMax]
          }
        }
      }
    }
  }
}
if {[tell $report] == 0} {
  puts $report "every edge rail reaches the straps"
}
close $report
puts [exec cat $reports/unfed_rails.txt]

save_stage 2_2_power
