# port delays are the specification's partition budgets of a 970 ps cycle: 350 ps inside for
# ports to and from the top, 300 ps inside for ports that face the die pins, whose outside share
# is the top's budget plus the top-level wire
set core_period 1000
set scan_value 0
set port_delay 620
set pin_delay 670
source constraints/tme_delivery.sdc
