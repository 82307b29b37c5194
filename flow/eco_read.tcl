source [file join [file dirname [info script]] common.tcl]

# the eco's layout from the spliced definition: the open layout with the changed nets' wiring of
# the scratch route; the supply rules are set again, since a definition does not hold them
read_corner_libraries
read_physical_views
read_def $results/5_3_eco.def
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_values
set_wire_rc -clock -layer $::clock_wire_layer
set_dont_use $::dont_use_cells
save_stage 5_3_eco
write_route_metrics 5_3_eco $reports/eco_hold_drc.rpt
extract_for_timing $results/5_3_eco.spef
write_stage_metrics 5_3_eco
