source [file join [file dirname [info script]] common.tcl]

load_stage_corners 5_3_eco

filler_placement $fill_cells
global_connect
check_placement

save_stage 6_1_fill
