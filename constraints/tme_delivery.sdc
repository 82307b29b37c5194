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

# verdicts, configuration and reset from the top
set from_top [get_ports {rst_n dlv_valid dlv_kind[*] dlv_key[*] dlv_length[*] dlv_msg_id[*] dlv_desc[*] dlv_status[*] dlv_flush cfg_*}]
set_input_delay {*}$outside -max $port_delay $from_top
set_input_delay {*}$outside -min 0 $from_top

# credits and status to the top
set to_top [get_ports {dlv_credit sts_*}]
set_output_delay {*}$outside -max $port_delay $to_top
set_output_delay {*}$outside -min -40 $to_top

# payload, host write, completion and unexpected, which face the die pins
set pin_inputs [get_ports -filter "direction == input" {pay_* hwr_* cpl_* unx_*}]
set_input_delay {*}$outside -max $pin_delay $pin_inputs
set_input_delay {*}$outside -min 0 $pin_inputs
set pin_outputs [get_ports -filter "direction == output" {pay_* hwr_* cpl_* unx_*}]
set_output_delay {*}$outside -max $pin_delay $pin_outputs
set_output_delay {*}$outside -min 0 $pin_outputs

# scan
set_input_delay {*}$outside -max $port_delay [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $port_delay [get_ports scan_out[*]]
set_output_delay {*}$outside -min -40 [get_ports scan_out[*]]

set typical_macros {fakeram7_64x256}
source constraints/tme_derates.sdc
