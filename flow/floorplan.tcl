source [file join [file dirname [info script]] common.tcl]

read_physical_views
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $level
read_sdc $::env(FLOW_SDC)

# areas in the netlist
set database [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flops 0
foreach instance [[block] getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    incr flops
    set scan_growth [expr {$scan_growth + [master_area [$database findMaster $twin]] - [master_area $master]}]
  }
}
set tap_area [master_area [$database findMaster $tap_master]]
foreach library [$database getLibs] {
  set found [$library findSite $site_name]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height [microns [$site getHeight]]
set placed_cell_area [expr {($cell_area + $scan_growth) * (1.0 + $repair_growth)}]

# core and die
# taps are counted with two end caps and one tap per tap distance in each row;
# the sum is solved twice, since the tap count follows the width
if {$level eq "tme_top"} {
  source [file join [file dirname [info script]] die_top.tcl]
} else {
  if {[info exists die_height]} {
    set core_h [expr {$die_height - 2 * $core_margin}]
    set core_w 0.0
    foreach pass {1 2} {
      set taps [expr {($core_h / $row_height) * (2 + $core_w / $tap_distance)}]
      set core_area [expr {($placed_cell_area + $taps * $tap_area + $macro_area) / $target_utilization}]
      set core_w [expr {ceil($core_area / $core_h / $width_step) * $width_step}]
    }
  } else {
    set core_w [expr {$die_width - 2 * $core_margin}]
    set core_h 0.0
    foreach pass {1 2} {
      set taps [expr {($core_h / $row_height) * (2 + $core_w / $tap_distance)}]
      set core_area [expr {($placed_cell_area + $taps * $tap_area + $macro_area) / $target_utilization}]
      set core_h [expr {ceil($core_area / $core_w / $height_step) * $height_step}]
    }
    if {[info exists height_track_pitch]} {
      set step_nm [expr {round($height_track_pitch * 1000)}]
      while {[expr {round(($core_h + 2 * $core_margin) * 1000) % $step_nm}] > round($height_track_tolerance * 1000)} {
        set core_h [expr {$core_h + $height_step}]
      }
    }
  }
  set die_w [expr {$core_w + 2 * $core_margin}]
  set die_h [expr {$core_h + 2 * $core_margin}]
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# floorplan figures
set report [open $reports/floorplan.txt w]
puts $report [format "netlist cells          %10.1f um2" $cell_area]
puts $report [format "scan flops             %10d" $flops]
puts $report [format "scan growth            %10.1f um2" $scan_growth]
puts $report [format "repair growth          %10.3f" $repair_growth]
puts $report [format "placed cells           %10.1f um2" $placed_cell_area]
puts $report [format "taps estimated         %10.0f" $taps]
puts $report [format "tap area               %10.1f um2" [expr {$taps * $tap_area}]]
puts $report [format "macros                 %10.1f um2" $macro_area]
puts $report [format "target utilization     %10.3f" $target_utilization]
puts $report [format "core                   %10.3f x %.3f um = %.1f um2" $core_w $core_h [expr {$core_w * $core_h}]]
puts $report [format "die                    %10.3f x %.3f um = %.1f um2" $die_w $die_h [expr {$die_w * $die_h}]]
close $report
puts [exec cat $reports/floorplan.txt]

save_stage 1_1_floorplan
