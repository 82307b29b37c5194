source [file join [file dirname [info script]] common.tcl]

load_stage 3_5_place_detail

estimate_parasitics -placement

# timing at the slow corner; derates and uncertainty come from the constraints
set setup_slack [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_slack [sta::worst_slack -min]
sta::redirect_file_begin $reports/timing_paths.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {fanout capacitance slew}
report_checks -path_delay min -group_path_count 3
sta::redirect_file_end

# areas and thresholds
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set fast_cells 0
foreach instance [[block] getInsts] {
  set master [$instance getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr fast_cells
    }
  }
}
set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]

# routing demand from a trial global route; the router writes its report only when a gcell
# overflows, so an older report is removed first
file delete $reports/congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
set overflow 0
if {[file exists $reports/congestion.rpt]} {
  set congestion [open $reports/congestion.rpt]
  foreach line [split [read $congestion] "\n"] {
    if {[string match "violation type*" $line]} {
      incr overflow
    }
  }
  close $congestion
}

set metrics [open $reports/place_metrics.txt w]
puts $metrics [format "level %s" $level]
puts $metrics [format "setup_wns_ps %.1f" $setup_slack]
puts $metrics [format "setup_tns_ps %.1f" $setup_tns]
puts $metrics [format "hold_wns_ps %.1f" $hold_slack]
puts $metrics [format "core_area_um2 %.1f" $core_area]
puts $metrics [format "cell_area_um2 %.1f" $cell_area]
puts $metrics [format "tap_area_um2 %.1f" $tap_area]
puts $metrics [format "macro_area_um2 %.1f" $macro_area]
puts $metrics [format "utilization %.4f" $utilization]
puts $metrics [format "cells %d" $cells]
puts $metrics [format "slvt_share %.4f" [expr {double($fast_cells) / $cells}]]
puts $metrics [format "overflow_gcells %d" $overflow]
close $metrics
puts [exec cat $reports/place_metrics.txt]
