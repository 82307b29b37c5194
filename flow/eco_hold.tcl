# procedures of an eco routed with every other net held: the changed nets are routed in a scratch
# session in which the held nets' wires stand as special wires, and their wiring is spliced back

proc routed_net_names {} {
  set names {}
  foreach net [[block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# takes up the changed nets' wires and writes the open layout and the list of changed nets
proc write_open_layout {before def_path list_path} {
  set routed [routed_net_names]
  take_up_changed_nets $before [layout_state]
  set open {}
  foreach name $routed {
    if {[[[block] findNet $name] getWire] eq "NULL"} {
      lappend open $name
    }
  }
  foreach net [[block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [lsearch -exact $open [$net getName]] < 0 &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open [$net getName]
    }
  }
  set channel [open $list_path w]
  puts $channel [join [lsort $open] "\n"]
  close $channel
  write_def $def_path
  puts "eco: [llength $open] nets left open"
  return $open
}

# a net's wire becomes special wires with the same shapes, vias as vias
proc hold_net {net} {
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  set count 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set outline [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$outline xMin]}] \
        [expr {[$shape yMin] - [$outline yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $count
}

proc hold_other_nets {open} {
  set changed [dict create]
  foreach name $open {
    dict set changed $name 1
  }
  set held 0
  set shapes 0
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    incr shapes [hold_net $net]
    incr held
  }
  puts "eco: $held nets held with $shapes shapes, [dict size $changed] nets to route"
}
