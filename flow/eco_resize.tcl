source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] eco_hold.tcl]

# a timing eco on the released routed level: the listed cells take larger masters in place and are
# legalized with every other cell locked; their nets' wires are taken up, and flow/eco_hold_route.tcl
# routes them with every other wire held
load_stage_corners start
remove_fillers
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

write_open_layout $before $results/5_3_eco_open.def $results/5_3_eco_open.txt
