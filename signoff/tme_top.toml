include = "signoff/tme_top.limits.toml"
design = "designs/tme_top.json"

[files]
synth = "build/tme_top/synth/synth.v"
def = "build/tme_top/flow/final/tme_top.def"
gds = "build/tme_top/flow/final/tme_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/tme_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tme_top_shift.sdc"]

# the top's ports are driven by BUFx4 port buffers of the neighbouring blocks and each drives
# about 4 fF, as the constraints set; the scan ports, and every port in the shift mode, keep at
# least the 400 ps budget of the payload and header interfaces
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "tme_bank"
lef = "build/blocks/tme_bank.lef"
gds = "build/tme_bank/flow/final/tme_bank.gds"
lib = { slow = "build/blocks/tme_bank_slow.lib", typical = "build/blocks/tme_bank_typical.lib", fast = "build/blocks/tme_bank_fast.lib" }

[[macro]]
name = "tme_delivery"
lef = "build/blocks/tme_delivery.lef"
gds = "build/tme_delivery/flow/final/tme_delivery.gds"
lib = { slow = "build/blocks/tme_delivery_slow.lib", typical = "build/blocks/tme_delivery_typical.lib", fast = "build/blocks/tme_delivery_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after a first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "both resets are asserted asynchronously and released through three-stage synchronizers in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.*.request", "u_apb_regs.*.acknowledge"]
reason = "request and acknowledge of each configuration and status handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.*.hold"]
reason = "the handshake's data, held stable from the request until the acknowledge returns and captured under the synchronized request"
