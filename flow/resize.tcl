source [file join [file dirname [info script]] common.tcl]

load_stage 3_3_place_global

estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design

save_stage 3_4_resize
