source flow/common.tcl

load_stage $::env(EXPORT_STAGE)

# netlist for the equivalence check and def for the early sign-off
write_verilog $results/placed.v
write_def $results/placed.def
