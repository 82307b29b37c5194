# clocks
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk apb_clk}]

# scan enable: held at 0 in the func mode; free in the shift mode, where it switches between
# shift and capture and is timed as an input, so that every clock gate passes the clock to its
# registers and every register is timed; a layout run may leave it free in the func mode too
# (SDC_SCAN_FREE), so that the shift paths get hold repair and the enable gets a buffer tree
if {$scan_value == 0 && ![info exists ::env(SDC_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
# every input, clocks too, is driven by a BUFx4 port buffer of the neighbouring block, and every
# output drives about 4 fF (a buffer input and the wire to it)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# a layout run times the core ports' budgets harder, by SDC_PORT_GUARD_LATE ps for setup and
# SDC_PORT_GUARD_EARLY ps for hold, since the register at the mean clock arrival that flat timing
# finds among both levels' registers stood up to 53 ps slow and 36 ps fast from the one that the
# top's own registers give
set late_guard [expr {[info exists ::env(SDC_PORT_GUARD_LATE)] ? $::env(SDC_PORT_GUARD_LATE) : 0}]
set early_guard [expr {[info exists ::env(SDC_PORT_GUARD_EARLY)] ? $::env(SDC_PORT_GUARD_EARLY) : 0}]

# payload in
set_input_delay {*}$core_outside -max [expr {400 + $late_guard}] [get_ports {pay_valid pay_last pay_data[*]}]
set_input_delay {*}$core_outside -min [expr {-$early_guard}] [get_ports {pay_valid pay_last pay_data[*]}]
set_output_delay {*}$core_outside -max [expr {400 + $late_guard}] [get_ports pay_ready]
set_output_delay {*}$core_outside -min [expr {-$early_guard}] [get_ports pay_ready]

# header in
set_input_delay {*}$core_outside -max [expr {400 + $late_guard}] [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$core_outside -min [expr {-$early_guard}] [get_ports {hdr_valid hdr_data[*]}]
set_output_delay {*}$core_outside -max [expr {400 + $late_guard}] [get_ports hdr_ready]
set_output_delay {*}$core_outside -min [expr {-$early_guard}] [get_ports hdr_ready]

# unexpected out
set_output_delay {*}$core_outside -max [expr {450 + $late_guard}] [get_ports {unx_valid unx_data[*]}]
set_output_delay {*}$core_outside -min [expr {-$early_guard}] [get_ports {unx_valid unx_data[*]}]
set_input_delay {*}$core_outside -max [expr {450 + $late_guard}] [get_ports unx_ready]
set_input_delay {*}$core_outside -min [expr {-$early_guard}] [get_ports unx_ready]

# posting in
set_input_delay {*}$core_outside -max [expr {500 + $late_guard}] [get_ports {post_valid post_data[*]}]
set_input_delay {*}$core_outside -min [expr {-$early_guard}] [get_ports {post_valid post_data[*]}]
set_output_delay {*}$core_outside -max [expr {500 + $late_guard}] [get_ports post_ready]
set_output_delay {*}$core_outside -min [expr {-$early_guard}] [get_ports post_ready]

# completion out
set_output_delay {*}$core_outside -max [expr {450 + $late_guard}] [get_ports {cpl_valid cpl_data[*]}]
set_output_delay {*}$core_outside -min [expr {-$early_guard}] [get_ports {cpl_valid cpl_data[*]}]
set_input_delay {*}$core_outside -max [expr {450 + $late_guard}] [get_ports cpl_ready]
set_input_delay {*}$core_outside -min [expr {-$early_guard}] [get_ports cpl_ready]

# host write out
set host_writes [get_ports {hwr_valid hwr_last hwr_data[*] hwr_addr[*] hwr_strb[*]}]
set_output_delay {*}$core_outside -max [expr {450 + $late_guard}] $host_writes
set_output_delay {*}$core_outside -min [expr {-$early_guard}] $host_writes
set_input_delay {*}$core_outside -max [expr {450 + $late_guard}] [get_ports hwr_ready]
set_input_delay {*}$core_outside -min [expr {-$early_guard}] [get_ports hwr_ready]

# apb slave and interrupt
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan, chains 0 to 23 in the core domain and chain 24 in the apb domain
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23]}]
set_input_delay {*}$core_outside -max [expr {$core_scan_delay + $late_guard}] $core_scan_in
set_input_delay {*}$core_outside -min [expr {-$early_guard}] $core_scan_in
set_output_delay {*}$core_outside -max [expr {$core_scan_delay + $late_guard}] $core_scan_out
set_output_delay {*}$core_outside -min [expr {-$early_guard}] $core_scan_out
set_input_delay {*}$apb_outside -max $apb_scan_delay [get_ports scan_in[24]]
set_input_delay {*}$apb_outside -min 0 [get_ports scan_in[24]]
set_output_delay {*}$apb_outside -max $apb_scan_delay [get_ports scan_out[24]]
set_output_delay {*}$apb_outside -min 0 [get_ports scan_out[24]]

# crossings between the clocks
# every crossing is a two-flop synchronizer or data held under a synchronized handshake, so its
# paths are bounded to one core period and carry no hold check
set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# resets
# rst_n and presetn are asserted asynchronously and released through synchronizers in each domain,
# so their paths are bounded to one core period and carry no hold or removal check
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# raw core reset gating of the readies
# post_ready, hdr_ready and pay_ready fall as soon as rst_n is asserted, through one AND gate each,
# so no port accepts a transfer in the first cycle of a core reset; the path has no clock and must
# settle within one core period, before the neighbour's next edge. presetn reaches the readies
# only through registers, which the port budgets above time
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n] -to [get_ports {post_ready hdr_ready pay_ready}]

set typical_macros {fakeram7_64x256 fakeram7_128x64}
source constraints/tme_derates.sdc
