include = ["signoff/tme_top.limits.toml", "signoff/tme_top.common.toml"]
design = "build/eco1/source/designs/tme_top.json"
# the constraint audit of a whole run took over 60 minutes on a loaded machine
patience = 2

# the release's top, its layout unchanged, streamed with the eco's bank
[files]
synth = "build/tme_top/synth/synth.v"
def = "build/tme_top/flow/final/tme_top.def"
gds = "build/eco1/tme_top/tme_top.gds"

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

# the top's own netlist, cells, wires and clock tree are those of the release
[frozen]
start = "build/tme_top/flow/final/tme_top.def"
keep = ["netlist", "placement", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
reason = "the eco changes the bank partition alone, whose pins and outline stay"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
