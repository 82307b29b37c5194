source [file join [file dirname [info script]] common.tcl]

load_stage 3_2_scan_stitch

global_placement -timing_driven -density $place_density

save_stage 3_3_place_global
