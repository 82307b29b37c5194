source [file join [file dirname [info script]] common.tcl]

load_stage_corners 6_1_fill

# hand-off views; the database and the def are written before extraction
file mkdir $results/final
write_def $results/final/$level.def
write_verilog $results/final/$level.v
write_db $results/6_final.odb

# extracted slack at both corners
extract_for_timing $results/final/$level.spef
sta::redirect_file_begin $reports/final_timing.txt
foreach corner [dict keys $corner_processes] {
  report_clock_latency -scenes $corner
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
write_stage_metrics 6_final {
  foreach corner [dict keys $::corner_processes] {
    read_spef -corner $corner $::results/final/$::level.spef
  }
}

# the top's tap arrivals on extracted wires
if {[[block] findInst htree_top] ne "NULL"} {
  write_tap_report $reports/htree_taps_6_final.txt
}
