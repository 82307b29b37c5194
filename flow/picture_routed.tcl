source [file join [file dirname [info script]] picture_libraries.tcl]
read_def $results/final/$level.def

# the supply grid, fill, cut layers, cell pins and the partitions' obstructions would cover
# everything at this scale, and instance names are too small to read once scaled down
set hidden {}
foreach option {Nets/Power Nets/Ground {Instances/Physical/Fill cell} Misc/Instances/Blockages
    Misc/Instances/Pins Misc/Instances/Names Blockages/Placement Blockages/Routing} {
  lappend hidden -display_option [list $option false]
}
set routing_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  switch [$layer getType] {
    CUT {lappend hidden -display_option [list Layers/[$layer getName] false]}
    ROUTING {lappend routing_layers [$layer getName]}
  }
}

# two layers at the scale where cells are still drawn: the routed wires over everything, and
# the cells, macros and partitions alone; make blends and scales them into one picture, since
# the wires alone hide the cells under them
save_image -resolution $picture_resolution {*}$hidden $results/${level}_routed_wires.png
set wireless {}
foreach layer $routing_layers {
  lappend wireless -display_option [list Layers/$layer false]
}
save_image -resolution $picture_resolution {*}$hidden {*}$wireless $results/${level}_routed_cells.png
