source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_hold.tcl]

# scratch session from the open layout: every routed net that the eco leaves alone is held as
# special wires, so that the router can route the changed nets only and move no other wire
read_physical_views
read_def $results/5_3_eco_open.def
set_routing_layers -signal $::signal_layers -clock $::clock_layers
hold_other_nets [split [string trim [read_file $results/5_3_eco_open.txt]] "\n"]

global_route -congestion_report_file $reports/eco_hold_congestion.rpt
detailed_route -output_drc $reports/eco_hold_drc.rpt -bottom_routing_layer $::bottom_routing_layer \
  -droute_end_iter $::route_iterations -top_routing_layer $::top_routing_layer
write_def $results/5_3_eco_scratch.def
