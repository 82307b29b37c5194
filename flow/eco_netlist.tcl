source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

# the release's synthesized netlist with the eco's edits: the netlist that the eco's layout
# implements, its unchanged logic as the release synthesized it
read_physical_views
read_libraries
read_verilog $::env(FLOW_ECO_START_NETLIST)
link_design $level
apply_eco_edits $::env(FLOW_ECO_EDITS)
puts "eco: [dict size $new_cells] cells added, [llength $removed] cells removed"
write_verilog $::env(FLOW_ECO_NETLIST)
