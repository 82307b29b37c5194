set core_period 10000
set scan_value 1
set port_delay 3000
source constraints/tme_bank.sdc
