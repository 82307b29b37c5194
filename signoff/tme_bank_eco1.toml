include = ["signoff/tme_bank.limits.toml", "signoff/tme_bank.common.toml"]
design = "build/eco1/source/designs/tme_bank.json"

# the eco's layout, and the netlist that it implements: the release's synthesis with the cones
# that the patched rtl's synthesis gives the changed registers (make eco-equivalence-tme_bank
# proves it against the patched rtl). Against the patched rtl's whole synthesis, whose unchanged
# logic is built anew, 7 syndrome registers of the lookup were left undecided.
[files]
synth = "build/eco1/tme_bank/synth/eco_synth.v"
def = "build/eco1/tme_bank/flow/final/tme_bank.def"
gds = "build/eco1/tme_bank/flow/final/tme_bank.gds"

[[extra_bench]]
top = "tme_bank_unit_tb"
files = ["build/eco1/source/tb/unit/tme_bank_unit_tb.sv"]
plusargs = ["+test=all +seed=1", "+test=all +seed=2 +verilator+rand+reset+2"]

# the release's routed bank, by its def, which the sign-off command's layout tool reads; the eco
# adds its copied cones, twenty registers and the repair's cells, removes the gates of the old
# cones, and moves no other cell
[frozen]
start = "build/tme_bank/flow/final/tme_bank.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
  "_48839_", "_48840_", "_48841_", "_48842_", "_48843_", "_48844_", "_48845_", "_48846_",
  "_48847_", "_48848_", "_48849_", "_48850_", "_48851_", "_48852_", "_48853_", "_48854_",
  "_48855_", "_48856_", "_48857_", "_48858_", "_48859_", "_48860_", "_48861_", "_48862_",
  "_48863_", "_48864_", "_48865_", "_48866_", "_48867_", "_48868_", "_48869_", "_48870_",
  "_48871_", "_48872_", "_48873_", "_48874_", "_48875_", "_48876_", "_48877_", "_48878_",
  "_48879_", "_48880_", "_48881_", "_48882_", "_48883_", "_48884_", "_48885_", "_48886_",
  "_48887_", "_48888_", "_48889_", "_48890_", "_48891_", "_48892_", "_48893_", "_48894_",
  "_48895_", "_48896_", "_48897_", "_48898_", "_48899_", "_48900_", "_48901_", "_48902_",
  "_48903_", "_48904_", "_48905_", "_48906_", "_67444_", "_67445_", "_67446_", "_67447_",
  "_67457_", "_67458_", "_67460_", "_67461_", "_67463_", "_67464_", "_67465_", "_67466_",
  "_67473_", "_67474_", "_67475_", "_67476_", "_70616_", "_70617_", "_70618_", "_70619_",
  "_70620_", "_70621_", "_70622_", "_70623_", "rebuffer3836", "rebuffer4131", "rebuffer5596",
  "rebuffer5851", "rebuffer6223", "rebuffer753"
]
reason = "the gates of the old cones, which the eco removes, listed by name from its report of removed cells; the cells that it adds are not start cells"

# bounds set from the patch before the run: 526 copied gates and 20 registers, up to a hundred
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
