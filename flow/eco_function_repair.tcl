source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

# a repair round on the patched, routed database: only the eco's cells may change, and the
# repair's new cells join them
load_stage_corners eco_function
free_scan_enable
unset_dont_use $hold_cells
extract_for_timing $results/eco_function.spef
write_stage_metrics eco_function

global_route -start_incremental
set before [layout_state]
set new_cells [read_name_list $reports/eco_cells_added.txt]
set_dont_touch [get_cells *]
unset_dont_touch [get_cells [dict keys $new_cells]]

# the copied cones start from synthesis sizes on a routed neighbourhood, so the repair may spend
# more area on them than the release's rounds did, and keeps 20 ps in hand for the new routes
set_opt_config -area_per_period 30
repair_design
repair_timing -setup -setup_margin 20
set before_hold [instance_names]
repair_timing -hold -hold_margin $eco_hold_margin
record_hold_cells $before_hold
unset_dont_touch [get_cells *]

# the repair's cells take the eco's prefix, so that sign-off can tell them from the release's;
# hold cells keep theirs in front, as the hold-cell count goes by it
foreach instance [[block] getInsts] {
  set name [$instance getName]
  if {![dict exists [dict get $before instance] $name]} {
    if {[string match hold* $name]} {
      $instance rename hold_eco1_[string range $name 4 end]
    } else {
      $instance rename eco1_$name
    }
    dict set new_cells [$instance getName] 1
  }
}
set channel [open $reports/eco_repair_cells_added.txt w]
puts $channel [join [lsort [dict keys $new_cells]] "\n"]
close $channel
place_new_cells $new_cells
global_connect

route_changed_nets $before $reports/eco_drc.rpt
save_stage 5_3_eco
write_route_metrics 5_3_eco $reports/eco_drc.rpt
extract_for_timing $results/5_3_eco.spef
write_stage_metrics 5_3_eco
