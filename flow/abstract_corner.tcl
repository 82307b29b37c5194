source [file join [file dirname [info script]] common.tcl]

# one corner a session: with both loaded, the fast view would take the slow clock-to-output;
# the constraints leave out the driving cells, which a view would count into every arc
set corner $::env(ABSTRACT_CORNER)
set corner_processes [dict create $corner [dict get {slow SS typical TT fast FF} $corner]]
read_corner_libraries
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_values
read_spef $results/final/$level.spef

file mkdir $block_folder
write_timing_model -library_name ${level}_$corner $block_folder/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $block_folder/$level.lef
  file copy -force $block_folder/${level}_$corner.lib $block_folder/$level.lib
}
