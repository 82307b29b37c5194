include = ["signoff/tme_bank.limits.toml", "signoff/tme_bank.common.toml"]
design = "designs/tme_bank.json"

[files]
synth = "build/tme_bank/synth/synth.v"
def = "build/tme_bank/flow/final/tme_bank.def"
gds = "build/tme_bank/flow/final/tme_bank.gds"

# the bank's unit bench, a second bench of the partition's ports beside its design bench in
# tb/bank; it counts for coverage and mutants, but not at a release
[[extra_bench]]
top = "tme_bank_unit_tb"
files = ["tb/unit/tme_bank_unit_tb.sv"]
plusargs = ["+test=all +seed=1", "+test=all +seed=2 +verilator+rand+reset+2"]
