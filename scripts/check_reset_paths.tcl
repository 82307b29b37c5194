# the readies of the input ports and the accepts behind them against presetn, on the top's
# synthesized netlist: no path from presetn reaches a ready or its accept, every source of a
# ready but the raw rst_n also feeds its accept, so the neighbour and the port register see the
# same registers, and no path from presetn reaches the inputs of those registers, which would
# make them the first stage that samples it. The set and clear arcs of the reset synchronizers
# count as paths here, although the timer leaves them out of its own walk
set netlist $::env(CHECK_NETLIST)
set failed 0

proc verdict {name pass text} {
  puts "CHECK $name [expr {$pass ? "PASS" : "FAIL"}] $text"
  if {!$pass} {
    set ::failed 1
  }
}

proc finish {} {
  verdict summary [expr {!$::failed}] ""
  exit $::failed
}

if {![file exists $netlist]} {
  verdict netlist 0 "no netlist $netlist"
  finish
}

# slow-corner cells of every threshold; the partitions stay empty boxes
set library_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $library_folder/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*]] 0]
  }
  read_liberty $library_folder/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro {fakeram7_64x256 fakeram7_128x64} {
  read_liberty $library_folder/$macro.lib
}
if {[catch {read_verilog $netlist; link_design tme_top} message]} {
  verdict netlist 0 "not linked: $message"
  finish
}

# each ready and the point where its transfer is taken: the data pin of the port's valid
# register, or the partition pin that takes the flit
set accepts {
  post_ready {register {u_ingress.post_stage_valid$*} D}
  hdr_ready {register {u_ingress.hdr_stage_valid$*} D}
  pay_ready {pin u_delivery/pay_valid}
}
set present 1
foreach port [concat presetn rst_n [dict keys $accepts]] {
  if {[llength [get_ports -quiet $port]] != 1} {
    verdict ports 0 "no port $port"
    set present 0
  }
}
set sinks [dict create]
set sink_pins [dict create]
dict for {port accept} $accepts {
  lassign $accept kind name pin
  if {$kind eq "register"} {
    set objects [get_pins -quiet -of_objects [get_cells -quiet $name] -filter "name == $pin"]
    set pins $objects
  } else {
    set objects [get_nets -quiet -of_objects [get_pins -quiet $name]]
    set pins [get_pins -quiet -of_objects $objects]
  }
  if {[llength $objects] != 1} {
    verdict ports 0 "$port: [llength $objects] accept points match $name"
    set present 0
  }
  dict set sinks $port $objects
  dict set sink_pins $port [concat [get_ports $port] $pins]
}
if {!$present} {
  finish
}

# the walk forward from presetn; each set or clear pin reached goes on from its register's outputs
set reached [dict create]
set crossed {}
set frontier [get_ports presetn]
while {[llength $frontier] > 0} {
  foreach pin [get_fanout -from $frontier] {
    dict set reached [get_full_name $pin] 1
  }
  set next {}
  foreach pin [get_fanout -from $frontier -endpoints_only] {
    if {[string first / [get_full_name $pin]] < 0 || [get_property $pin is_register_clock]} {
      continue
    }
    foreach edge [get_timing_edges -from $pin] {
      set output [get_property $edge to_pin]
      if {[get_property $output direction] eq "output" && ![dict exists $reached [get_full_name $output]]} {
        dict set reached [get_full_name $output] 1
        lappend next $output
        lappend crossed [get_full_name $pin]
      }
    }
  }
  set frontier $next
}

# the walk must pass the synchronizer of presetn, or it proves nothing
set crossed [lsort -unique $crossed]
verdict presetn_walk [expr {[llength $crossed] > 0}] \
  "[llength $crossed] set or clear pins crossed, [dict size $reached] pins reached"

# sources of a ready or an accept: ports, registers, and nets that nothing in the netlist drives
# (the partitions' outputs)
proc sources {objects} {
  set result {}
  foreach start [get_fanin -to $objects -startpoints_only] {
    set name [get_full_name $start]
    if {[string first / $name] < 0} {
      lappend result port:$name
    } elseif {[get_property $start is_register_clock]} {
      lappend result register:[get_full_name [get_cells -of_objects $start]]
    } else {
      lappend result net:[get_full_name [get_nets -of_objects $start]]
    }
  }
  return [lsort -unique $result]
}

dict for {port sink} $sinks {
  set hits {}
  foreach object [dict get $sink_pins $port] {
    if {[dict exists $reached [get_full_name $object]]} {
      lappend hits [get_full_name $object]
    }
  }
  verdict presetn:$port [expr {[llength $hits] == 0}] \
    [expr {[llength $hits] ? "reached by presetn at [join $hits {, }]" : "no path from presetn to the ready or its accept"}]

  set ready [lsearch -all -inline -not -exact [sources [get_ports $port]] port:rst_n]
  set accept [sources $sink]
  set registers [lsearch -all -inline -glob $ready register:*]
  set missing {}
  foreach source $ready {
    if {[lsearch -exact $accept $source] < 0} {
      lappend missing $source
    }
  }
  if {[llength $registers] == 0} {
    verdict same_register:$port 0 "no register drives the ready: $ready"
  } else {
    verdict same_register:$port [expr {[llength $missing] == 0}] \
      [expr {[llength $missing] ? "ready sources not seen by the accept: [join $missing {, }]" : "[join $ready {, }]"}]
  }

  set sampled {}
  foreach register $registers {
    foreach pin [get_pins -of_objects [get_cells [string range $register 9 end]] -filter "direction == input"] {
      if {![get_property $pin is_register_clock] && [dict exists $reached [get_full_name $pin]]} {
        lappend sampled [get_full_name $pin]
      }
    }
  }
  verdict register_input:$port [expr {[llength $sampled] == 0}] \
    [expr {[llength $sampled] ? "presetn reaches [join $sampled {, }]" : "no path from presetn to the inputs of [join $registers {, }]"}]
}
finish
