source [file join [file dirname [info script]] picture_libraries.tcl]
read_def $results/placed.def

# cells and macros; wires and the grid would hide the placement
set hidden {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend hidden -display_option [list Layers/[$layer getName] false]
  }
}
save_image -resolution $picture_resolution {*}$hidden $results/${level}_cells.png

# placement density at a coarser scale, small enough for the documents
save_image -resolution $density_resolution {*}$hidden -display_option {{Heat Maps/Placement Density} true} \
  $results/$level.png
