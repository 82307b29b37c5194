# libraries of a level's picture: the kit's technology and cells, its macros and partitions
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
