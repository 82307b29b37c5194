# port delays are the specification's partition budgets: 350 ps inside the partition of a
# 970 ps cycle, so 620 ps outside
set core_period 1000
set scan_value 0
set port_delay 620
source constraints/tme_bank.sdc
