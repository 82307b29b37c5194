source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

# a timing eco on the released routed level: the listed cells take larger masters in place, are
# legalized with every other cell locked, and only their nets are routed again
load_stage_corners start
remove_fillers
global_route -start_incremental
set before [layout_state]

set resized [dict create]
foreach line [split [read_file $::env(FLOW_ECO_RESIZE)] "\n"] {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} {
    continue
  }
  lassign $line name master
  if {[[block] findInst $name] eq "NULL"} {
    error "eco: no cell $name"
  }
  replace_cell $name $master
  dict set resized $name 1
}
puts "eco: [dict size $resized] cells resized"
place_new_cells $resized
global_connect

route_changed_nets $before $reports/eco_drc.rpt
save_stage 5_3_eco
write_route_metrics 5_3_eco $reports/eco_drc.rpt
extract_for_timing $results/5_3_eco.spef
write_stage_metrics 5_3_eco
