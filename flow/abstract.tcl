source [file join [file dirname [info script]] common.tcl]

load_stage 3_5_place_detail

# the top reads the placed partition through these two views; the timing view is the slow
# corner's, on ideal clocks, so figures that rest on it are estimates
estimate_parasitics -placement
file mkdir $block_folder
write_abstract_lef -bloat_occupied_layers $block_folder/$level.lef
write_timing_model -library_name ${level}_slow $block_folder/$level.lib
