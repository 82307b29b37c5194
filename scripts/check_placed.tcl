source flow/common.tcl

load_stage $::env(CHECK_STAGE)

# a planted fault, for the cases in tests/cases
if {[info exists ::env(CHECK_HOOK)] && $::env(CHECK_HOOK) ne ""} {
  source $::env(CHECK_HOOK)
}

set failures 0
proc fail {text} {
  global failures
  puts "CHECK FAIL $text"
  incr failures
}

# constraints
# every endpoint and port is timed, nothing is clocked twice and no loop is left
estimate_parasitics -placement
check_setup -verbose > $reports/check_setup.txt
set report [open $reports/check_setup.txt]
set findings [string trim [read $report]]
close $report
if {$findings ne ""} {
  fail "constraints: [lindex [split $findings "\n"] 0] (see $reports/check_setup.txt)"
}

# macros
# placed and fixed inside the core, on the manufacturing grid, in a legal orientation, apart
# from each other
set core [[block] getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach macro [macro_instances] {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$macro getOrient] ni {R0 MX MY R180}} {
    fail "macro $name has the orientation [$macro getOrient]"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and $other overlap"
    }
  }
  lappend boxes $name $box
}

# supplies
# every supply pin of every cell and macro is joined to a supply net that carries a grid
set open_pins 0
foreach instance [[block] getInsts] {
  foreach pin [$instance getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_pins < 10} {
        fail "supply pin [$instance getName]/[[$pin getMTerm] getName] is not joined to a $type net"
      }
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  fail "$open_pins supply pins are not joined"
}
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] == 0} {
    fail "supply net [$net getName] has no grid"
  }
}

puts "CHECK macros [llength [macro_instances]], supply pins open $open_pins, constraint findings [llength [split $findings "\n"]]"
if {$failures > 0} {
  puts "CHECK FAILED with $failures findings"
  exit 1
}
puts "CHECK PASS"
