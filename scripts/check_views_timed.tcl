# every endpoint of a level's hand-off netlist is timed in one mode, as a timer outside the flow
# reads the views: the netlist, the slow libraries, the partitions' slow views for the top, and
# the level's constraints of the mode. Run in OpenSTA from the project's root, one session a mode,
# since constraints read later add to those before; CHECK_SDC may stand in for the constraints
set views $::env(CHECK_VIEWS)
set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set failures 0

proc result {name passed detail} {
  if {$passed} {
    puts "CHECK $name PASS $detail"
  } else {
    puts "CHECK $name FAIL $detail"
    incr ::failures
  }
}

# libraries and netlist
set library_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $library_folder/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*]] 0]
  }
  read_liberty $library_folder/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_128x64} {
  read_liberty $library_folder/$macro.lib
}
if {$level eq "tme_top"} {
  foreach partition {tme_bank tme_delivery} {
    read_liberty $views/$partition/${partition}_slow.lib
  }
}
set netlist $views/$level/$level.v
if {![file exists $netlist]} {
  result $level:netlist 0 "no netlist $netlist"
  puts "CHECK summary FAIL $failures failed"
  exit 1
}
read_verilog $netlist
link_design $level
set ::clock_tree_built 1

set sdc $views/$level/${level}_$mode.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
if {![file exists $sdc]} {
  result $level:$mode 0 "no constraints $sdc"
} else {
  read_sdc $sdc

  # unread input bits are listed too and are left out
  set listing $::env(CHECK_OUT)/${level}_unconstrained_$mode.txt
  check_setup -unconstrained_endpoints -verbose > $listing
  set channel [open $listing]
  set lines [split [read $channel] "\n"]
  close $channel
  set untimed {}
  foreach line $lines {
    if {[regexp {^  (\S+)$} $line -> endpoint]} {
      set port [get_ports -quiet $endpoint]
      if {$port eq "" || [get_property $port direction] ne "input"} {
        lappend untimed $endpoint
      }
    } elseif {$line ne "" && ![regexp {^Warning: There (are|is) [0-9]+ unconstrained endpoints?\.$} $line]} {
      result $level:$mode:line 0 "unparsed line: $line"
    }
  }
  result $level:$mode [expr {[llength $untimed] == 0}] \
    "[llength $untimed] endpoints that no clock times[expr {[llength $untimed] ? ", first [lindex $untimed 0]" : ""}]"
}

puts "CHECK summary [expr {$failures == 0 ? "PASS" : "FAIL"}] $failures failed"
if {$failures > 0} {
  exit 1
}
