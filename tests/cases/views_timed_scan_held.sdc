# the bank's shift constraints as release 1.1 had them: the scan enable held at 1, through which
# an outside timer passes no rising edge at a clock gate
set core_period 10000
set scan_value 1
set port_delay 3000
source constraints/tme_bank.sdc
set_case_analysis 1 [get_ports scan_en]
