include = ["signoff/tme_top.limits.toml", "signoff/tme_top.common.toml"]
design = "build/eco1/source/designs/tme_top.json"
# the constraint audit of a whole run took over 60 minutes on a loaded machine
patience = 2

# the top of the release: the release's routed top after its timing eco
[files]
synth = "build/tme_top/synth/synth.v"
def = "build/eco1/tme_top/flow/final/tme_top.def"
gds = "build/eco1/tme_top/flow/final/tme_top.gds"

# the eco's bank views, and the unchanged delivery partition's
[[macro]]
name = "tme_bank"
lef = "build/eco1/blocks/tme_bank.lef"
gds = "build/eco1/tme_bank/flow/final/tme_bank.gds"
lib = { slow = "build/eco1/blocks/tme_bank_slow.lib", typical = "build/eco1/blocks/tme_bank_typical.lib", fast = "build/eco1/blocks/tme_bank_fast.lib" }

[[macro]]
name = "tme_delivery"
lef = "build/eco1/blocks/tme_delivery.lef"
gds = "build/tme_delivery/flow/final/tme_delivery.gds"
lib = { slow = "build/eco1/blocks/tme_delivery_slow.lib", typical = "build/eco1/blocks/tme_delivery_typical.lib", fast = "build/eco1/blocks/tme_delivery_fast.lib" }

# the top's timing eco sizes up three buffers (eco/tme_top_timing.resize) and legalizes them with
# every other cell locked; its logic, placement and clock tree are otherwise the release's
[frozen]
start = "build/tme_top/flow/final/tme_top.def"
keep = ["logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["load_slew13301", "rebuffer1319"]
reason = "two of the three sized-up buffers are moved by legalization to fit their wider masters"

# bounds set from the resize list before the run
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 3

[[goal]]
figure = "cells_moved"
max = 3

[[goal]]
figure = "nets_rerouted"
max = 20
