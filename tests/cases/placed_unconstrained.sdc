# deliberate test fault: the responses get no output delay, so their ports are unconstrained
# endpoints that the placed-design check must report
create_clock -name core_clk -period 1000 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock core_clk 620 [all_inputs -no_clocks]
