include = "signoff/tme_delivery.limits.toml"
design = "designs/tme_delivery.json"

[files]
synth = "build/tme_delivery/synth/synth.v"
def = "build/tme_delivery/flow/final/tme_delivery.def"
gds = "build/tme_delivery/flow/final/tme_delivery.gds"

[[mode]]
name = "func"
sdc = ["constraints/tme_delivery_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tme_delivery_shift.sdc"]

# the specification's partition budgets: ports that face the die pins keep 300 ps of the 970 ps
# cycle inside, so 670 ps outside, with the top's minimum of 0; ports to and from the top keep
# 350 ps inside, so 620 ps outside, with -40 ps of output hold margin
[[timing.port]]
name = "pay_*"
input_ns = [0.0, 0.67]
output_ns = [0.0, 0.67]

[[timing.port]]
name = "hwr_*"
input_ns = [0.0, 0.67]
output_ns = [0.0, 0.67]

[[timing.port]]
name = "cpl_*"
input_ns = [0.0, 0.67]
output_ns = [0.0, 0.67]

[[timing.port]]
name = "unx_*"
input_ns = [0.0, 0.67]
output_ns = [0.0, 0.67]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.62]
output_ns = [-0.04, 0.62]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after a first global placement"

# macros elsewhere in the top, which the bench simulates around the partition
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]
