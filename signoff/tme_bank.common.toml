[[mode]]
name = "func"
sdc = ["constraints/tme_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tme_bank_shift.sdc"]

# the specification's partition budgets: 350 ps of the 970 ps cycle inside, so 620 ps outside,
# and -40 ps of output hold margin; ports are driven by the top's BUFx4 port buffers
[[timing.port]]
name = "*"
input_ns = [0.0, 0.62]
output_ns = [-0.04, 0.62]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after a first global placement"

# macros elsewhere in the top, which the bench simulates around the partition
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]
