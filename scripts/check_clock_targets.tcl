# the clock and hold-cell targets of the specification on the routed levels, from the reports of
# the flow's final stage, the top's tap report and flat timing; tclsh, paths from the environment
set tap_limit_ps 20.0
set insertion_limit_ps 600.0
set skew_limit_ps 100.0
set hold_share_limit 0.10
set slack_floor_ps 0.0
if {[info exists ::env(CHECK_LIMITS)]} {
  lassign $::env(CHECK_LIMITS) tap_limit_ps insertion_limit_ps skew_limit_ps hold_share_limit slack_floor_ps
  if {$slack_floor_ps eq ""} {
    set slack_floor_ps 0.0
  }
}
set failures 0

proc result {name passed detail} {
  if {$passed} {
    puts "CHECK $name PASS $detail"
  } else {
    puts "CHECK $name FAIL $detail"
    incr ::failures
  }
}

proc read_lines {path} {
  if {![file exists $path]} {
    result file:[file tail $path] 0 "missing"
    return {}
  }
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

# hold cells of every level, from its final metrics
foreach results $::env(CHECK_RESULTS) {
  set share ""
  foreach line [read_lines $results/reports/6_final_metrics.txt] {
    if {[lindex $line 0] eq "hold_cell_share"} {
      set share [lindex $line 1]
    }
  }
  if {$share eq ""} {
    result hold_cells:[file tail [file dirname $results]] 0 "no hold_cell_share in the final metrics"
  } else {
    result hold_cells:[file tail [file dirname $results]] [expr {$share < $hold_share_limit}] \
      [format "%.2f%% of the cell area, limit %.0f%%" [expr {100 * $share}] [expr {100 * $hold_share_limit}]]
  }
}

# tap arrivals of the top's tree, at each corner
set spreads 0
foreach line [read_lines $::env(CHECK_TAPS)] {
  if {[regexp {^tap_spread_(\S+)_ps (\S+)$} $line -> corner spread]} {
    result tap_spread:$corner [expr {$spread <= $tap_limit_ps}] "$spread ps between taps, limit $tap_limit_ps ps"
    incr spreads
  }
}
if {$spreads == 0} {
  result tap_spread 0 "no tap spread in $::env(CHECK_TAPS)"
}

# insertion and skew over the registers and memories of both levels, from flat timing at each
# corner: the latest late arrival, and the spread of arrivals midway between early and late,
# since the derates' own spread is no skew of the tree
foreach corner {slow fast} {
  set spread ""
  set latest ""
  foreach line [read_lines $::env(CHECK_FLAT)/flat_${corner}.txt] {
    if {[regexp {^register_arrival_ps min (\S+) max (\S+)} $line -> earliest last]} {
      set spread [list $earliest $last]
    }
  }
  set section ""
  foreach line [read_lines $::env(CHECK_FLAT)/flat_${corner}_latency.txt] {
    regexp {^Clock (\S+)} $line -> section
    if {$section eq "core_clk" && $latest eq "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
      set latest $late
      set derated_skew [expr {$late - $early}]
    }
  }
  if {$spread eq "" || $latest eq ""} {
    result clock:$corner 0 "no register arrival or latency in the flat timing reports"
    continue
  }
  lassign $spread earliest last
  result insertion:$corner [expr {$latest <= $insertion_limit_ps}] "latest late arrival $latest ps, limit $insertion_limit_ps ps"
  set skew [expr {$last - $earliest}]
  result skew:$corner [expr {$skew <= $skew_limit_ps}] \
    [format "registers arrive from %.1f to %.1f ps, %.1f ps apart, limit %.0f ps" $earliest $last $skew $skew_limit_ps]
  puts [format "NOTE skew:$corner with the 5%% derates, earliest early to latest late arrival: %.1f ps" $derated_skew]
}

# flat setup and hold at each corner, and hold on the paths into and out of every partition
foreach corner {slow fast} {
  set slacks 0
  foreach line [read_lines $::env(CHECK_FLAT)/flat_${corner}.txt] {
    if {[regexp {^(setup_wns|hold_wns|hold_u_\S+)_ps (\S+)} $line -> name slack]} {
      incr slacks
      if {$slack eq "none"} {
        result flat:$corner:$name 0 "no path"
      } else {
        result flat:$corner:$name [expr {$slack >= $slack_floor_ps}] "$slack ps, floor $slack_floor_ps ps"
      }
    }
  }
  if {$slacks == 0} {
    result flat:$corner 0 "no slack in the flat timing report"
  }
}

puts "CHECK summary [expr {$failures == 0 ? "PASS" : "FAIL"}] $failures failed"
if {$failures > 0} {
  exit 1
}
