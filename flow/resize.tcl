source [file join [file dirname [info script]] common.tcl]

load_stage 3_3_place_global

estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design
# a level whose port paths cross the die repairs setup here already, since the tree's repair
# comes too late to choose the drivers of those long wires
if {[info exists repair_placed_setup] && $repair_placed_setup} {
  repair_timing -setup
}

save_stage 3_4_resize
