# clock
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# scan enable: held at 0 in the func mode; free in the shift mode, where it switches between
# shift and capture and is timed as an input, so that every clock gate passes the clock to its
# registers and every register is timed; a layout run may leave it free in the func mode too
# (SDC_SCAN_FREE), so that the shift paths get hold repair and the enable gets a buffer tree
if {$scan_value == 0 && ![info exists ::env(SDC_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
# inputs are driven by the top's BUFx4 port buffers; partition views are written with
# SDC_NO_DRIVERS set, since a view counts the clock port's driving cell into every arc
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# requests from the top, and reset
set requests [get_ports {rst_n req_* rsp_return_ready}]
set_input_delay {*}$outside -max $port_delay $requests
set_input_delay {*}$outside -min 0 $requests

# responses to the top
set responses [get_ports -filter "direction == output" rsp_*]
set_output_delay {*}$outside -max $port_delay $responses
set_output_delay {*}$outside -min -40 $responses

# scan
set_input_delay {*}$outside -max $port_delay [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $port_delay [get_ports scan_out[*]]
set_output_delay {*}$outside -min -40 [get_ports scan_out[*]]

set typical_macros {fakeram7_64x256 fakeram_256x128}
source constraints/tme_derates.sdc
