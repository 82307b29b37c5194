# the flat timing summaries of both modes at both corners: every line of each summary present and
# read, every endpoint timed, no slack below the floor and no negative total; tclsh, the folder from the environment
set folder $::env(CHECK_FLAT)
set slack_floor_ps 0.0
set partitions {u_bank0 u_bank1 u_bank2 u_bank3 u_delivery}
set failures 0

proc result {name passed detail} {
  if {$passed} {
    puts "CHECK $name PASS $detail"
  } else {
    puts "CHECK $name FAIL $detail"
    incr ::failures
  }
}

# lines of one summary
set expected {}
foreach check {setup hold} {
  lappend expected ${check}_wns ${check}_tns
  foreach instance $partitions {
    lappend expected ${check}_${instance}_out ${check}_${instance}_in
  }
}
set number {-?[0-9]+\.[0-9]+}

foreach mode {func shift} {
  foreach corner {slow fast} {
    set report [expr {$mode eq "func" ? "flat_$corner" : "flat_${mode}_$corner"}]
    set prefix flat:$mode:$corner
    if {![file exists $folder/$report.txt]} {
      result $prefix 0 "no summary $report.txt"
      continue
    }
    set channel [open $folder/$report.txt]
    set lines [split [read $channel] "\n"]
    close $channel

    set figures [dict create]
    set header [dict create]
    foreach line $lines {
      if {$line eq "" || [regexp "^register_arrival_ps min $number max $number count \[0-9\]+\$" $line]} {
        continue
      }
      if {[regexp {^(mode|corner) (\S+)$} $line -> key value] && ![dict exists $header $key]} {
        dict set header $key $value
      } elseif {[regexp {^unconstrained_endpoints ([0-9]+)$} $line -> value] && ![dict exists $header unconstrained]} {
        dict set header unconstrained $value
      } elseif {[regexp "^(\\S+)_ps (none|$number)(\$| )" $line -> key value] && $key in $expected \
          && ![dict exists $figures $key]} {
        dict set figures $key $value
      } else {
        result $prefix:line 0 "unparsed line in $report.txt: $line"
      }
    }

    foreach {key value} [list mode $mode corner $corner] {
      if {![dict exists $header $key] || [dict get $header $key] ne $value} {
        result $prefix:$key 0 "$report.txt is not of the $key $value"
      }
    }
    if {![dict exists $header unconstrained]} {
      result $prefix:unconstrained 0 "no count of unconstrained endpoints in $report.txt"
    } else {
      result $prefix:unconstrained [expr {[dict get $header unconstrained] == 0}] "[dict get $header unconstrained] endpoints that no clock times"
    }
    foreach key $expected {
      if {![dict exists $figures $key]} {
        result $prefix:$key 0 "missing from $report.txt"
        continue
      }
      set value [dict get $figures $key]
      if {$value eq "none"} {
        result $prefix:$key 0 "no path"
      } elseif {[string match *_tns $key]} {
        result $prefix:$key [expr {$value >= 0.0}] "$value ps"
      } else {
        result $prefix:$key [expr {$value >= $slack_floor_ps}] "$value ps, floor $slack_floor_ps ps"
      }
    }
  }
}

puts "CHECK summary [expr {$failures == 0 ? "PASS" : "FAIL"}] $failures failed"
if {$failures > 0} {
  exit 1
}
