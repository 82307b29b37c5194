# deliberate test fault: an exception names a port that the partition does not have, which the
# placed-design check must report
source constraints/tme_bank_func.sdc
set_false_path -hold -from [get_ports req_missing_valid]
