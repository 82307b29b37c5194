source [file join [file dirname [info script]] common.tcl]

load_stage 3_4_resize

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_5_place_detail
write_def $results/placed.def
