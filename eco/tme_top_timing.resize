# top cells sized up on the path from pay_data[202] into the delivery partition, the one input
# path whose flat setup slack the bank's eco took below zero (-1.2 ps at the slow corner)
load_slew13301 BUFx4f_ASAP7_75t_SL
load_slew19965 BUFx4f_ASAP7_75t_SL
rebuffer1319 BUFx4f_ASAP7_75t_SL
