# arguments: level, output folder, constraints, rtl files
set level [lindex $argv 0]
set out [lindex $argv 1]
set sdc [lindex $argv 2]
set sources [lrange $argv 3 end]
set library_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

set_thread_count $::env(FLOW_THREADS)

# standard cells at the slow corner
# flops come from LVT alone; logic mixes LVT, RVT and SLVT by timing
read_liberty $library_folder/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT RVT SLVT} {
  read_liberty $library_folder/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $library_folder/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $library_folder/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $library_folder/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# DFFHQx4 has no scan twin; scan flops come in a later step; clock gates are those that the rtl
# instantiates, of drives 1 to 5 in LVT and RVT, which the layout may resize
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICGx*DC_ASAP7* ICG*_ASAP7_75t_SL}

# macros last, since the first library sets the units
set macros [dict create \
  tme_bank {fakeram7_64x256 fakeram_256x128} \
  tme_delivery {fakeram7_64x256} \
  tme_top {fakeram7_64x256 fakeram7_128x64}]
foreach macro [dict get $macros $level] {
  read_liberty $library_folder/$macro.lib
}

# the top takes its partitions as black boxes, timed by their views once these exist
set boxes {}
if {$level eq "tme_top"} {
  foreach partition {tme_bank tme_delivery} {
    lappend boxes -blackbox $partition
    if {[info exists ::env(FLOW_BLOCKS)] && [file exists $::env(FLOW_BLOCKS)/$partition.lib]} {
      read_liberty $::env(FLOW_BLOCKS)/$partition.lib
    }
  }
}

read_rtl -top $level {*}$boxes {*}$sources

# registers stay as written, so the rtl check pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# the verdict queue (32 entries of 170 bits) is kept in flip-flops
set_memory_limit 16384

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
report_results
write_netlist $out/synth.v
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/timing.txt
