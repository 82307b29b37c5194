source [file join [file dirname [info script]] common.tcl]

load_stage 2_2_power

# a first spread by wire length alone, so the chains can be stitched by location
global_placement -density $place_density

save_stage 3_1_place_initial
