include = "signoff/tme_delivery.limits.toml"
design = "designs/tme_delivery.json"
# the constraint audit of a whole run took over 60 minutes on a loaded machine
patience = 2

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

# fields that the interface defines as zero, and the line address's offset bits
[[allow]]
what = "constant_output"
names = [
  "cpl_data[84]", "cpl_data[85]", "cpl_data[86]", "cpl_data[87]", "cpl_data[88]", "cpl_data[89]",
  "cpl_data[90]", "cpl_data[91]", "cpl_data[92]", "cpl_data[93]", "cpl_data[94]", "cpl_data[95]",
  "cpl_data[96]", "cpl_data[97]", "cpl_data[98]", "cpl_data[99]", "cpl_data[100]",
  "cpl_data[101]", "cpl_data[102]", "cpl_data[103]", "cpl_data[104]", "cpl_data[105]",
  "cpl_data[106]", "cpl_data[107]", "cpl_data[108]", "cpl_data[109]", "cpl_data[110]",
  "cpl_data[111]", "cpl_data[112]", "cpl_data[113]", "cpl_data[114]", "cpl_data[115]",
  "cpl_data[116]", "cpl_data[117]", "cpl_data[118]", "cpl_data[119]", "cpl_data[120]",
  "cpl_data[121]", "cpl_data[122]", "cpl_data[123]", "cpl_data[124]", "cpl_data[125]",
  "cpl_data[126]", "cpl_data[127]", "unx_data[125]", "unx_data[126]",
  "unx_data[127]", "hwr_addr[0]", "hwr_addr[1]", "hwr_addr[2]", "hwr_addr[3]", "hwr_addr[4]",
  "hwr_addr[5]"
]
reason = "completion bits 127:84 and notification bits 127:124 are reserved and zero, and host writes go to 64-byte lines, so hwr_addr bits 5:0 are zero"

[[allow]]
what = "unread_input"
names = ["cfg_ring_base[0]", "cfg_ring_base[1]", "cfg_ring_base[2]", "cfg_ring_base[3]", "cfg_ring_base[4]", "cfg_ring_base[5]"]
reason = "the ring base is 64-byte aligned, so its bits 5:0 are ignored"

# the partition's own bench, which drives its ports directly
[[extra_bench]]
top = "tme_delivery_unit_tb"
files = ["tb/unit/tme_delivery_unit_tb.sv"]
plusargs = ["+test=all +seed=1", "+test=all +seed=2 +verilator+rand+reset+2"]
