source [file join [file dirname [info script]] common.tcl]

load_stage_corners 3_5_place_detail 0
file delete $reports/hold_cells.txt

free_scan_enable

# memory clock pins off the clock net
# the tree builder would put the memories on a macro tree of their own, clocked well before
# the registers around them; they join the register tree once it stands
set memory_pins {}
foreach macro [macro_instances] {
  set pin [$macro findITerm clk]
  lappend memory_pins $pin
  $pin disconnect
}

# register tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# memory clock pins on the register tree
# each memory gets a leaf of its own beside the leaf of the register nearest its clock pin
foreach pin $memory_pins {
  hang_memory_clock $pin clknet*
}

# insertion delay up to the common target
# buffers go in at the port, ahead of the root, until the mean register arrival at the slow
# corner reaches the target within half a buffer; there is always one, so that every
# partition's clock pin loads the same cell and the top's leaves drive equal loads
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrival [mean_clock_arrival core_clk slow]
puts [format "clock arrival before padding %.1f ps, target %.1f ps" $arrival $clock_target_latency]
if {$arrival > $clock_target_latency} {
  puts "clock arrival over the target: the common target must rise"
}
pad_clock_net [[[[block] findBTerm $clock_port] getNet] getName] $clock_pad_buffer $clock_target_latency 1

# scan chains in the order of the clock leaves
order_scan_chains

# constraints again behind the tree
# port delays now count from the registers' mean clock arrival
read_sdc $::env(FLOW_SDC)
free_scan_enable
estimate_parasitics -placement

# setup, then hold with the delay cells
repair_design
repair_timing -setup -setup_margin $setup_margin
set before [instance_names]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
record_hold_cells $before

detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 4_1_cts
report_cts -out_file $reports/cts.txt
sta::redirect_file_begin $reports/cts_timing.txt
foreach corner [dict keys $corner_processes] {
  report_clock_latency -scenes $corner
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded
}
sta::redirect_file_end
write_stage_metrics 4_1_cts {estimate_parasitics -placement}
