# arguments: level, netlist, stages folder of its synthesis, job folder, then the libraries
lassign $argv level netlist stages folder
set libraries [lrange $argv 4 end]
set inputs $folder/in

# netlist copy without the scan outputs, which the reference lacks too
set source [open $netlist]
set text [read $source]
close $source
set header_end [string first ";" $text [string first "module $level" $text]]
set header [string range $text 0 $header_end]
regsub -all {,\s*scan_out\s*(?=[,)])} $header "" header
regsub -all {\(\s*scan_out\s*,\s*} $header "(" header
set body [string range $text [expr {$header_end + 1}] end]
regsub {output\s+(\[[0-9]+:[0-9]+\]\s+)?scan_out\s*;} $body {wire \1scan_out;} body
set copy [open $inputs/net.v w]
puts -nonewline $copy $header$body
close $copy

# synthesis stages guide the proof
file delete -force $inputs/stages
file copy $stages $inputs/stages

# the partitions are boxes at the top, which has two clocks and two resets
if {$level eq "tme_top"} {
  set clocks {'clk', 'pclk'}
  set resets {rst_n: 0, presetn: 0}
  set extra "control_rule: off\n"
} else {
  set clocks {'clk'}
  set resets {rst_n: 0}
  set extra ""
}

set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: \[[join [lmap library $libraries { string cat ' [file normalize $library] ' }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[$clocks\]"
puts $job "constants: {scan_en: 0}"
puts $job "reset: {$resets}"
puts $job "reset_cycles: 4"
puts $job "hints: \['in/stages'\]"
puts $job "threads: 4"
puts $job "budget_wall_s: 1800"
puts $job "report_json: report.json"
puts -nonewline $job $extra
close $job
