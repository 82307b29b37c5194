include = ["signoff/tme_bank.limits.toml", "signoff/tme_bank.common.toml"]
design = "build/eco1/source/designs/tme_bank.json"

# the eco's layout and the patched rtl's synthesis
[files]
synth = "build/eco1/tme_bank/synth/synth.v"
def = "build/eco1/tme_bank/flow/final/tme_bank.def"
gds = "build/eco1/tme_bank/flow/final/tme_bank.gds"

[[extra_bench]]
top = "tme_bank_unit_tb"
files = ["build/eco1/source/tb/unit/tme_bank_unit_tb.sv"]
plusargs = ["+test=all +seed=1", "+test=all +seed=2 +verilator+rand+reset+2"]

# the release's routed bank; the eco adds its copied cones, ten registers and the repair's cells,
# and removes the gates of the old cones, and no other cell moves
[frozen]
start = "build/tme_bank/flow/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["eco1_*", "u_rmw.fix_mask*", "u_rmw.op_mask*"]
reason = "cells that the eco adds: the copied cones (eco1_*), the new registers of the write-back marks"

# bounds set from the patch before the run: 517 copied gates and 10 registers, up to a hundred
# gates of the old cones removed, hold and slew cells of the repair round, and the nets of the
# new and removed cells
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_removed"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000
