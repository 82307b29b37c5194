# flat timing across both levels at one corner in one mode: every level's final netlist, the top's
# parasitics and each partition instance's own, under the top's constraints and derates of the mode
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set name $::env(FLAT_NAME)
set reports $::env(FLAT_REPORTS)
set results [dict create \
  tme_top $::env(FLAT_TOP_RESULTS) \
  tme_bank $::env(FLAT_BANK_RESULTS) \
  tme_delivery $::env(FLAT_DELIVERY_RESULTS)]
set partitions {u_bank0 tme_bank u_bank1 tme_bank u_bank2 tme_bank u_bank3 tme_bank u_delivery tme_delivery}
file mkdir $reports

# libraries of the corner
set library_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $library_folder/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_2*.lib*]] 0]
  }
  read_liberty $library_folder/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
set macros {fakeram7_64x256 fakeram_256x128 fakeram7_128x64}
foreach macro $macros {
  read_liberty $library_folder/$macro.lib
}

# netlists, partitions first so that the top links to them
foreach level {tme_bank tme_delivery tme_top} {
  read_verilog [dict get $results $level]/final/$level.v
}
link_design tme_top

set ::clock_tree_built 1
read_sdc constraints/tme_top_$mode.sdc

# the top's constraints derate only the top's own macros; the banks' descriptor memories are
# timed at the typical corner too and carry the bank constraints' derate, which is set here
set typical_macros $macros
source constraints/tme_derates.sdc
read_spef [dict get $results tme_top]/final/tme_top.spef
foreach {instance level} $partitions {
  read_spef -path $instance [dict get $results $level]/final/$level.spef
}

# whole design
set summary [open $reports/$name.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"

# endpoints that no clock times, such as registers behind a clock gate that passes no rising
# edge; the timer lists the unread input bits too, which are left out here
check_setup -unconstrained_endpoints -verbose > $reports/${name}_unconstrained.txt
set unconstrained 0
set channel [open $reports/${name}_unconstrained.txt]
set listing [read $channel]
close $channel
foreach line [split $listing "\n"] {
  if {[regexp {^  (\S+)$} $line -> endpoint]} {
    set port [get_ports -quiet $endpoint]
    if {$port eq "" || [get_property $port direction] ne "input"} {
      incr unconstrained
    }
  }
}
puts $summary "unconstrained_endpoints $unconstrained"
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  puts $summary [format "%s_wns_ps %.1f %s" $check [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  puts $summary [format "%s_tns_ps %.1f" $check [expr {[total_negative_slack -$side] + 0.0}]]
}

# setup and hold on every path that leaves or enters a partition, from or to a register or a port
# of the rest of the design; scan enters and leaves each partition through the top's ports
set registers [dict create]
foreach register [all_registers -cells] {
  set owner top
  foreach {instance level} $partitions {
    if {[string match $instance/* [get_full_name $register]]} {
      set owner $instance
    }
  }
  dict lappend registers $owner $register
}
foreach {instance level} $partitions {
  set inside [dict get $registers $instance]
  set sources [all_inputs -no_clocks]
  set sinks [all_outputs]
  dict for {owner cells} $registers {
    if {$owner ne $instance} {
      lappend sources {*}$cells
      lappend sinks {*}$cells
    }
  }
  foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    foreach {direction from to} [list out $inside $sinks in $sources $inside] {
      set paths [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        puts $summary "${check}_${instance}_${direction}_ps none"
        continue
      }
      set path [lindex $paths 0]
      puts $summary [format "%s_%s_%s_ps %.1f %s -> %s" $check $instance $direction [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

# clock arrival at every register and memory of both levels, midway between early and late,
# and the latest late arrival with derates
set arrivals [::clock_arrival::sinks core_clk]
set values [dict values [dict get $arrivals [lindex [dict keys $arrivals] 0]]]
puts $summary [format "register_arrival_ps min %.1f max %.1f count %d" \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
report_clock_latency > $reports/${name}_latency.txt
close $summary
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/${name}_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/${name}_hold.txt
puts [exec cat $reports/$name.txt]
