set level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] settings_$level.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach block $block_masters {
  read_lef $::env(FLOW_BLOCKS)/$block.lef
}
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
