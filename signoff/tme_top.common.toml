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

# reserved fields and the byte offset of the register address
[[allow]]
what = "unread_input"
names = [
  "apb_paddr[0]", "apb_paddr[1]", "hdr_data[120]", "hdr_data[121]", "hdr_data[122]",
  "hdr_data[123]", "hdr_data[124]", "hdr_data[125]", "hdr_data[126]", "hdr_data[127]",
  "post_data[90]", "post_data[91]", "post_data[92]", "post_data[93]",
  "post_data[94]", "post_data[95]", "post_data[96]", "post_data[97]", "post_data[98]",
  "post_data[99]", "post_data[100]", "post_data[101]", "post_data[102]", "post_data[103]",
  "post_data[104]", "post_data[105]", "post_data[106]", "post_data[107]", "post_data[108]",
  "post_data[109]", "post_data[110]", "post_data[111]", "post_data[112]", "post_data[113]",
  "post_data[114]", "post_data[115]", "post_data[116]", "post_data[117]", "post_data[118]",
  "post_data[119]", "post_data[120]", "post_data[121]", "post_data[122]", "post_data[123]",
  "post_data[124]", "post_data[125]", "post_data[126]", "post_data[127]"
]
reason = "posting bits 127:74 and header bits 127:120 are reserved and ignored, and APB registers are 32-bit words, so apb_paddr bits 1:0 are ignored"

# reserved output bits, tied at the top
[[allow]]
what = "constant_output"
names = [
  "cpl_data[84]", "cpl_data[85]", "cpl_data[86]", "cpl_data[87]", "cpl_data[88]", "cpl_data[89]",
  "cpl_data[90]", "cpl_data[91]", "cpl_data[92]", "cpl_data[93]", "cpl_data[94]", "cpl_data[95]",
  "cpl_data[96]", "cpl_data[97]", "cpl_data[98]", "cpl_data[99]", "cpl_data[100]", "cpl_data[101]",
  "cpl_data[102]", "cpl_data[103]", "cpl_data[104]", "cpl_data[105]", "cpl_data[106]",
  "cpl_data[107]", "cpl_data[108]", "cpl_data[109]", "cpl_data[110]", "cpl_data[111]",
  "cpl_data[112]", "cpl_data[113]", "cpl_data[114]", "cpl_data[115]", "cpl_data[116]",
  "cpl_data[117]", "cpl_data[118]", "cpl_data[119]", "cpl_data[120]", "cpl_data[121]",
  "cpl_data[122]", "cpl_data[123]", "cpl_data[124]", "cpl_data[125]", "cpl_data[126]",
  "cpl_data[127]", "unx_data[125]", "unx_data[126]", "unx_data[127]",
  "hwr_addr[0]", "hwr_addr[1]", "hwr_addr[2]", "hwr_addr[3]", "hwr_addr[4]", "hwr_addr[5]"
]
reason = "completion bits 127:84 and notification bits 127:124 are reserved and read as zero, and host writes are whole 64-byte lines, so the address's offset bits 5:0 are zero"
