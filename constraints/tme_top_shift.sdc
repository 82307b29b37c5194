# both clocks shift at 10 ns; scan ports take 3 ns of the period outside the block
set core_period 10000
set apb_period 10000
set scan_value 1
set core_scan_delay 3000
set apb_scan_delay 3000
source constraints/tme_top.sdc
