# Greeneye-TME

Greeneye-TME is the receive tag-matching engine of a 400 Gb/s HPC NIC. The host posts receives on a
256-bit port, each with a 72-bit key, two wildcard bits and a buffer descriptor. Every arriving
message header consumes the oldest posted receive that matches it, and the engine writes the
payload into that buffer and reports a completion. Headers that find nothing leave as unexpected
notifications, with their payload in a ring in host memory. The design is built in ASAP7 at
1.0 GHz in two levels: four mirrored match banks (`tme_bank`) and a delivery partition
(`tme_delivery`) under the top level (`tme_top`), which holds the wildcard table, the final
select and the APB registers. It has 31 SRAM macros.

![Merged layout of release 1.2: the four match banks in the corners with their SRAMs as the blank blocks, the delivery partition at the south of the centre column, and the top's own M7 wires in red over the centre](doc/images/tme_top_merged.png)

The picture is drawn from the merged GDS of release 1.2 (`make picture-release`, flow/picture_merged.py),
with the metal layers M1 to M4 and M7; the SRAMs have no layout in the kit.

## Release 1.2

Release 1.2 is a new layout of every level from RTL that mends five faults of release 1.1. The
tests that fail on release 1.1 and pass on 1.2 are listed in runs/faults-1.rst.

- The wildcard table XORs an injection's mask into the codeword as stored, so the word's other
  single-bit errors stay for a lookup or the scrubber to correct and count (doc/interface.rst,
  Error injection).
- An OVF_CLEAR or INJ_GO write held through presetn reaches the core when it completes, and a
  read held through presetn returns its register.
- Under presetn alone, post_ready, hdr_ready and pay_ready and the accepts behind them come from
  one register in the clk domain, so the neighbour and the engine always agree on a transfer; the
  readies fall two or three clk edges after presetn (doc/interface.rst, Resets at the ports).
  `make check-reset-paths` holds the synthesized top to that rule.
- A bank access that lookups keep refusing takes a cycle from the headers through the new bank
  output `rsp_lookup_hold`, within 17 cycles of its first refusal (doc/bank.rst).
- The shift mode's constraints leave scan_en free, so every clock gate passes the clock in every
  timer; `make check-views-timed` reads the hand-off views in OpenSTA and fails on any endpoint
  that no clock times.

Release 1.1 was release 1.0 with a functional ECO on the bank (CNT_ECC_CORR) and a timing ECO on
the top, made on the routed databases (runs/eco-1.rst). Release 1.2 takes the bank's counter
patch into rtl/ and lays every level out again, so the ECO scripts and patches (eco/,
flow/eco_*.tcl, scripts/eco_*.py, signoff/*_eco1.toml) are no longer part of the build or CI; they
run with the Makefile of commit 31aa62d, tagged `v1.1`.

## Targets and results

**Release 1.1 is commit 31aa62d, tagged `v1.1`; release 1.0 is commit 609ae66, tagged `v1.0`.**
Figures come from the runs named (runs/ has each run's record, runs/runs.csv the table of layout
runs). signoff-7 is the release run of 1.1: `make signoff SIGNOFF_ARGS=--release` from a clean
checkout of 31aa62d with an empty build folder, which rebuilt release 1.0 (bank-route-8,
delivery-route-7, top-route-13) and applied the ECOs of runs/eco-1.rst (bank-eco-1, top-eco-1);
later commits change no RTL, patch or layout script. signoff-6 is release 1.0's release run, and
its figures, where they differ, follow in brackets. Timing is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 30 ps setup uncertainty unless a fast figure is given; figures that involve
the SRAMs rest on their typical-only models and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Match rate (workload run) | 1000 per 1000 cycles | 1000 | top bench workload, signoff-7 |
| Payload flit rate | 1000 per 1000 cycles | 1000 | top bench workload, signoff-7 |
| Posting rate | 250 per 1000 cycles | 250 | top bench workload, signoff-7 |
| Posting rate while headers rotate over two, or three, occupied bank sets | 250 per 1000 cycles | 250, 250 | top bench burst; bank design bench two_sets and three_sets, signoff-7; `make hot-sets` at 97dc901 |
| Header accept to verdict at the delivery partition | 12 cycles | 11 | top bench latency, signoff-7 |
| CNT_ECC_CORR counts every corrected single-bit error once | doc/bank.rst, Corrected errors | each of the 5 counter cases fails on 1.0 and passes on 1.1 (one case still short by the rule) | `make eco-bench-check` at 7c6f99f; counts runs, signoff-7 |
| Bank, sign-off setup / hold | 0 ps | +41.6 at SS / +9.9 at FF (1.0: +40.5 / +9.9) | bank-eco-1, signoff-7 |
| Delivery, sign-off setup / hold | 0 ps | +18.0 at SS / +11.4 at FF | delivery-route-7, signoff-7 |
| Top, routed setup / hold with partition views | 0 ps | flow +2.6 slow / +10.1 fast; sign-off +44.4 at SS / +9.1 at FF (1.0: +35.9 / +9.3) | top-eco-1, signoff-7 |
| Flat timing across both levels, setup / hold | 0 ps | func +7.2, +212.6 / +26.9, +10.1 (1.0: +6.3 slow); shift +4602.4, +5051.0 / as func; every partition boundary at least +12.5 ps setup slow and +43.8 ps hold fast | top-eco-1, signoff-7 (make flat-timing) |
| H-tree tap arrivals | within 20 ps | 5.1 slow, 2.8 fast | top-eco-1, signoff-7 |
| Insertion delay | 600 ps | 581.5 slow, 362.9 fast (latest late arrival; 1.0: 361.0 fast) | top-eco-1, signoff-7 (flat timing) |
| Skew over all registers of both levels | 100 ps | 77.2 slow, 48.3 fast | top-eco-1, signoff-7 (flat timing) |
| Hold buffers | under 10% of cell area | bank 1.56%, delivery 4.37%, top 1.59% (every delay cell counted) | bank-eco-1, delivery-route-7, top-eco-1; signoff-7 (`make project-checks`) |
| SLVT cells | at most 25% | bank 4.33%, delivery 2.73%, top 10.02% | bank-eco-1, delivery-route-7, top-eco-1; signoff-7 (`make project-checks`) |
| Static drop | 1% in a partition, 2% in the top | bank 0.21%, delivery 0.15%, top 1.33% (worst rail) | signoff-7 |
| Power, workload run at TT | none set | bank 61.1 mW, delivery 54.3 mW, top 333.5 mW in all (315.0 mW of it the SRAMs' Liberty figures; 1.0: 60.9, 54.3, 332.9) | signoff-7 |
| Utilization | 54% | bank 54.9%, delivery 55.0% | bank-eco-1, delivery-route-7, signoff-7 |
| Mutants caught by the level's own bench (all, control) | 85% / 70% | bank 100%, 100%; delivery 96.7%, 100%; top 90.0% (27 of 30), 90%. With `--seed 2` the top catches 83.3% (25 of 30), under the bar, after three rounds of cases | signoff-7, mutants-4 |
| Cells at synthesis | planned 44,000 / 40,000 / 54,000 | bank 42,886 (the ECO's netlist; 1.0: 42,439), delivery 30,514, top own logic 48,421 | signoff-7 |
| Outline | about 3:2, at most 209,130 um2 | 556.8 x 371.5 um, 206,880 um2 (1.50) | top-eco-1, signoff-7 |

## Status

Release 1.1 (commit 31aa62d, tag `v1.1`) is signed off: its release run (runs/signoff-7.rst,
6,292 s, exit 0) gave SIGNOFF PASS with the release bars at every level, with the configurations
of release 1.1, and every project step passed:

- `tme_bank_eco1`: SIGNOFF PASS, 29 checks, its [frozen] figures within the goals set from the
  patch (553 cells added, 98 removed, none resized or moved, 1,921 nets rerouted).
- `tme_delivery`: SIGNOFF PASS, 27 checks (unchanged since 1.0).
- `tme_top_eco1`: SIGNOFF PASS, 30 checks, with logic, placement, clock tree, pins and outline
  frozen (3 cells resized, 2 moved, 4 nets rerouted).
- Project steps: as for 1.0 below, on the layouts of 1.1, with flat timing in both modes and the
  splice cases of the top's ECO.

The lock check is not applicable in a clone without the locked limits beside it; in the working
checkout `signoff lock` passes. The tag `v1.1` was made in the working checkout on 31aa62d and may
not be carried with the repository; `git tag -a v1.1 31aa62d` makes it again.

Release 1.0 (commit 609ae66, tag `v1.0`) is signed off: the release run (runs/signoff-6.rst,
6,790 s, exit 0) gave SIGNOFF PASS with the release bars at every level, and every project step
passed:

- `tme_bank`: SIGNOFF PASS, 28 checks, with its own design bench (tb/bank/).
- `tme_delivery`: SIGNOFF PASS, 28 checks, with its own design bench (tb/delivery/).
- `tme_top`: SIGNOFF PASS, 30 checks, among them timing in both modes at every corner,
  gate-level simulation of the routed netlist (24 of 24), power, static drop, LVS, DRC, routing,
  clocks, the levels check and the record of runs/signoff.csv.
- Project steps: the hand-off views, scan shift through every chain, the four-state checks,
  hold cells, SLVT, channels, latency, flat timing at both corners with every partition
  boundary's hold, the clock targets, and each check's planted cases.

`signoff/pending` is empty. The RTL was reopened for clock gating, the unexpected count and the
flush, which close R11, R15 and M5, and the bank's buffer of three sets is checked by an assertion
in its RTL. The changed specification was reviewed again, and its findings are rows R17 to R27 of
doc/design_review.rst. The RTL freeze is declared again at commit d18175b (runs/rtl-freeze.rst).
Clock gates sit on every group of eight or more registers that load together (93 in each bank,
47 in the delivery partition, 235 in the top), and took the top's own logic from 53,335 to 48,429
cells in the synthesis report, which counts its five partitions and three SRAMs as cells too
(runs/closure-1.rst).

Open, and what is known of it:

- **The top's mutant catch rate rests on the draw.** With `--seed 2` the top's bench caught 23 of
  30 (76.7%) on the release, against the bar of 85%. Three rounds of cases followed: those merged
  at 3b55706 (24 of 30), the near_key run (8e6e1c6, 25 of 30, runs/mutants-3.rst) and a sweep of
  single-bit errors over every codeword bit at the end of the ecc run (75b3664,
  runs/mutants-4.rst), which left the second draw at 25 of 30 (83.3%) and raised the default draw
  to 27 of 30 (90%). On release 1.1 (signoff/tme_top_eco1.toml, after d2b2ea9) the second draw
  catches 25 of 30 and 16 of 20, the default draw 27 of 30 and 18 of 20. Of the five survivors,
  one sits in one compare of one bank's corrector, which the whole sweep catches but which does
  not fit the bench's time limit, and one needs a queue slot refilled within two cycles of its
  release, which no case reached; runs/mutants-3.rst gives what was read of each. The partitions'
  design benches with `--seed 2`: bank 28 of 30 and 17 of 20, delivery 29 of 30 and 20 of 20.
- The release runs' survivors, at every level, are listed in runs/signoff-7.rst (1.1),
  runs/signoff-6.rst and runs/signoff-5.rst; only tme_delivery_queue.sv:159 was given as
  equivalent by the sign-off command (signoff-7). Bank bench cases added after the
  release (merged at 6204e59) catch two of the bank's three; with them the bank catches 29 of 30
  and 20 of 20 (28 of 30 and 17 of 20 with `--seed 2`), the delivery partition 29 of 30 and 30 of
  30, each counted by its design bench alone (runs/signoff-6.rst).
- In release 1.0, CNT_ECC_CORR leaves out an error that the lookup of its own posting corrects when
  the posting is consumed before the write-back. Release 1.1 counts it; one case can still go
  uncounted there, a held entry committed while four write-backs wait and none is of its word
  (doc/bank.rst).
- Release 1.1's ECO leaves these open (runs/eco-1.rst): the 20 registers that it adds to each
  bank are on no scan chain, and the test coverage of the new logic was not measured; the equiv
  check compares the layout with the release's synthesis plus the copied cones (proved against the
  patched RTL), since against the patched RTL's whole resynthesis 7 lookup registers stayed
  undecided; and the ECO copies whole cones, 519 gates where fewer would do.
- `make model` runs both protocol models and nine planted faults and passes (831 s).
- The top's sign-off run takes eight jobs: the machine's memory in use peaked at 24.6 GB, sampled
  every 30 s, in its recorded run, and a run at ten jobs once needed 47.6 GB of 48. The two
  partitions' runs fit side by side.
- Known weaknesses:
  - The flow's setup figure for the top's host-write outputs is a few tens of ps below the
    sign-off command's, because the port budget's reference register differs between the two
    (runs/closure-1.rst).
  - The insertion delay leaves 18.5 ps to its 600 ps limit, since the clock gates add a stage to
    every gated branch. The skew of 77.2 ps uses mid arrivals; with the 5% derates the spread is
    148.4 ps slow (doc/integration.rst).
  - The static drop budget of 3% is spent inside the block, 1.33% at the top with each partition
    one node and up to 0.20% inside a partition, so none is left to the chip's grid.
  - Lookups that rotate over four or more occupied sets of one bank still starve inserts: 79 to
    191 inserts per 1000 cycles with four sets and 108 to 205 with five, over seeds 1 to 8,
    against 250 (`make hot-sets`, the bank design bench's four_sets and five_sets runs, which are
    not among its sign-off runs).
  - Flat setup has +6.3 ps in release 1.0, on `pay_data` into the delivery partition's staging
    register, and +7.2 ps in release 1.1. The flat port budgets count from the register at the
    mean clock arrival of both levels, which any change of clock arrivals moves by several ps:
    the bank's ECO moved it by 7.5 ps (runs/eco-1.rst).
  - The message model did not show that the host's wait for the status 6 completion is needed,
    and its runs leave out faults that meet three headers, or two headers and four receives.

## Documents

The specification, with its floorplan and clocking, is `doc/specification.rst`. What is seen at
the ports and registers is in `doc/interface.rst`, the integration notes in
`doc/integration.rst`, the pin order and positions of the top (generated from its final DEF
by scripts/pin_table.py) in `doc/pins.rst`, and the review findings with their covering tests in
`doc/design_review.rst`. `runs/runs.csv` is the run table, and `runs/*.rst` record the runs that
decided something; runs/handoff-1.rst has excerpts of the tap arrival and flat timing reports.

## Build and test

The test command, which CI runs, is

    make ci

It checks the lock and runs the design and bench checks of every level's configuration, the flow
of `tme_bank` through detailed placement with its constraint, macro and supply checks and their
planted faults, equivalence of that netlist with the RTL, the early sign-off of every level and the
floorplan check with its planted fault. `make model` runs the two protocol models and their nine
planted faults (outside CI).

`make route-LEVEL` carries a level to GDS. `make project-checks` runs the project's own checks:
scan shift, four-state outputs, hold cells, SLVT, channels, latency, every bench run four-state,
the timed hand-off views (`check-views-timed`) and the reset paths of the readies
(`check-reset-paths`). `make flat-timing check-clock-targets` runs flat timing in both modes at
both corners and checks the clock targets on it. `make signoff` builds every level to GDS, writes
the hand-off views, runs the sign-off command on the two partitions side by side and then on the
top alone, and then the project's own checks with the cases that each must fail on. `make views`
builds the hand-off views (GDS, LEF, Liberty of each corner, netlist, SPEF, DEF and constraints of
every level; the parasitics under each corner's name, from the kit's one extraction corner).
`make hot-sets` measures the inserts that get through while lookups rotate over three to five
occupied sets of one bank and fails under its floors, `make pin-table PIN_TABLE_RUN=NAME` writes
doc/pins.rst from the routed top's DEF, `make picture-routed-tme_top` draws the routed top and
`make picture-release` the merged one. The tags `v1.0` and `v1.1` build the earlier releases.

The project needs these installed tools: the sign-off command `signoff`, which is the project's
sign-off; the synthesis, layout, simulation and equivalence tools, whose versions and steps are in
`tools/README.rst` (every command line that names them is in `tools/`); OpenROAD, OpenSTA (`sta`), Yosys,
Verilator and KLayout; ImageMagick (`magick`), for the routed picture; and the ASAP7 platform of OpenROAD-flow-scripts. The protocol models need
the Debian package `rumur`.
