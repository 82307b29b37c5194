source [file join [file dirname [info script]] common.tcl]

load_stage_corners 4_1_cts
free_scan_enable
unset_dont_use $hold_cells

# global route
# the router writes its congestion report only when a gcell overflows
file delete $reports/congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt \
  -guide_file $results/route.guide
set overflow 0
if {[file exists $reports/congestion.rpt]} {
  foreach line [split [read_file $reports/congestion.rpt] "\n"] {
    if {[string match "violation type*" $line]} {
      incr overflow
    }
  }
}
puts "overflow gcells $overflow"
estimate_parasitics -global_routing
write_stage_metrics 5_0_global_route_before_repair

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
set before [instance_names]
repair_timing -hold -hold_margin $hold_margin
record_hold_cells $before
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
save_stage 5_1_global_route
set metrics [open $reports/overflow.txt w]
puts $metrics "overflow_gcells $overflow"
close $metrics
write_stage_metrics 5_1_global_route {estimate_parasitics -global_routing}
