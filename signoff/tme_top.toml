include = ["signoff/tme_top.limits.toml", "signoff/tme_top.common.toml"]
design = "designs/tme_top.json"
# the constraint audit of a whole run took over 60 minutes on a loaded machine
patience = 2

[files]
synth = "build/tme_top/synth/synth.v"
def = "build/tme_top/flow/final/tme_top.def"
gds = "build/tme_top/flow/final/tme_top.gds"

# the partitions' views, one timing view a corner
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
