# header accept to the delivery partition's verdict register, as the testbench's latency run
# reports it, against the specification's limit; the run must have ended in a pass
set limit 12
set path [lindex $argv 0]
if {$path eq "" || ![file exists $path]} {
  puts "CHECK latency FAIL no output of the latency run at '$path'"
  exit 1
}
set channel [open $path]
set lines [split [read $channel] "\n"]
close $channel

set figures {}
set passed 0
foreach line $lines {
  if {[string match "FIGURE latency_cycles*" $line]} {
    if {![regexp {^FIGURE latency_cycles (\d+)$} $line -> cycles]} {
      puts "CHECK latency FAIL cannot read '$line'"
      exit 1
    }
    lappend figures $cycles
  }
  if {$line eq "BENCH PASS"} {
    set passed 1
  }
}

# summary
if {[llength $figures] != 1} {
  puts "CHECK latency FAIL [llength $figures] latency figures in $path, one wanted"
  exit 1
}
if {!$passed} {
  puts "CHECK latency FAIL the latency run did not end with BENCH PASS"
  exit 1
}
set cycles [lindex $figures 0]
set verdict [expr {$cycles <= $limit ? "PASS" : "FAIL"}]
puts "CHECK latency $verdict $cycles cycles from header accept to the verdict register, limit $limit"
if {$verdict eq "FAIL"} {
  exit 1
}
