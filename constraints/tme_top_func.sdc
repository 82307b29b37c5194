# port delays are the specification's top-level budgets; the scan ports carry the budgets of the
# interface they sit beside: 400 ps on core_clk and 4.5 ns on apb_clk
set core_period 1000
set apb_period 10000
set scan_value 0
set core_scan_delay 400
set apb_scan_delay 4500
source constraints/tme_top.sdc
