# the readies of the input ports and the accepts behind them against presetn, on the top's
# synthesized netlist: no path from presetn reaches a ready or its accept, the ready and its
# accept have the same sources, so the neighbour and the engine see the same registers, and no
# path from presetn reaches the inputs of those registers, which would make them the first stage
# that samples it. The set and clear arcs of the reset synchronizers count as paths here, although
# the timer leaves them out of its own walk. The raw rst_n and its synchronizers are left out of
# the sources, since the core reset discards the port state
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

# each ready, its valid, and the pins where its transfer is taken: the data pin of the port's
# valid register, or the delivery partition's pins, which take a flit when pay_valid, pay_ready
# and cfg_valid are all 1
set accepts {
  post_ready {post_valid {{u_ingress.post_stage_valid$*} D}}
  hdr_ready {hdr_valid {{u_ingress.hdr_stage_valid$*} D}}
  pay_ready {pay_valid {u_delivery pay_valid u_delivery cfg_valid}}
}
set present 1
foreach port [concat presetn rst_n [dict keys $accepts]] {
  if {[llength [get_ports -quiet $port]] != 1} {
    verdict ports 0 "no port $port"
    set present 0
  }
}

# an empty box's pin has no direction, so its net stands for it
set sinks [dict create]
set sink_pins [dict create]
dict for {port accept} $accepts {
  lassign $accept valid points
  dict set sinks $port {}
  dict set sink_pins $port [get_ports -quiet $port]
  foreach {cell name} $points {
    set pin [get_pins -quiet -of_objects [get_cells -quiet $cell] -filter "name == $name"]
    if {[llength $pin] != 1} {
      verdict ports 0 "$port: [llength $pin] pins match $cell/$name"
      set present 0
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      dict lappend sinks $port $pin
      dict lappend sink_pins $port $pin
    } else {
      set net [get_nets -of_objects $pin]
      dict lappend sinks $port $net
      dict lappend sink_pins $port {*}[get_pins -of_objects $net]
    }
  }
}
if {!$present} {
  finish
}

# the walk forward from a reset port; each set or clear pin reached goes on from its register's
# outputs
proc reset_walk {port} {
  set reached [dict create]
  set crossed {}
  set frontier [get_ports $port]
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
          lappend crossed [get_full_name [get_cells -of_objects $pin]]
        }
      }
    }
    set frontier $next
  }
  return [list $reached [lsort -unique $crossed]]
}

# both walks must pass the synchronizers of their reset, or they prove nothing
lassign [reset_walk presetn] reached crossed
verdict presetn_walk [expr {[llength $crossed] > 0}] \
  "[llength $crossed] registers crossed through a set or clear arc, [dict size $reached] pins reached"
lassign [reset_walk rst_n] core_reached core_crossed
verdict rst_n_walk [expr {[llength $core_crossed] > 0}] \
  "[llength $core_crossed] registers crossed through a set or clear arc"
set exempt [list port:rst_n]
foreach register $core_crossed {
  lappend exempt register:$register
}

# sources of a ready or an accept: ports, registers, and nets that nothing in the netlist drives
# (the partitions' outputs); the raw rst_n and its synchronizers are left out
proc sources {objects} {
  set result {}
  foreach start [get_fanin -to $objects -startpoints_only] {
    set name [get_full_name $start]
    if {[string first / $name] < 0} {
      set source port:$name
    } elseif {[get_property $start is_register_clock]} {
      set source register:[get_full_name [get_cells -of_objects $start]]
    } else {
      set source net:[get_full_name [get_nets -of_objects $start]]
    }
    if {[lsearch -exact $::exempt $source] < 0} {
      lappend result $source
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

  # the accept also sees the port's own valid
  set ready [sources [get_ports $port]]
  set accept [lsearch -all -inline -not -exact [sources $sink] port:[lindex [dict get $accepts $port] 0]]
  set registers [lsearch -all -inline -glob $ready register:*]
  set differ {}
  foreach source $ready {
    if {[lsearch -exact $accept $source] < 0} {
      lappend differ "$source (ready only)"
    }
  }
  foreach source $accept {
    if {[lsearch -exact $ready $source] < 0} {
      lappend differ "$source (accept only)"
    }
  }
  if {[llength $registers] == 0} {
    verdict same_register:$port 0 "no register drives the ready: $ready"
  } else {
    verdict same_register:$port [expr {[llength $differ] == 0}] \
      [expr {[llength $differ] ? "sources differ: [join $differ {, }]" : "[join $ready {, }]"}]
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
