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

**Release 1.2 is commit 04db901 (`v1.2`), signed off at every level (Status).** Release 1.1 is commit 31aa62d (`v1.1`), release
1.0 commit 609ae66 (`v1.0`). Figures come from the runs named (runs/ has each run's record,
runs/runs.csv the table of layout runs). signoff-8 is the release run of 1.2 (runs/signoff-8.rst):
a clean checkout of 59d74ff built every level from an empty build folder (bank-route-9,
delivery-route-8, top-route-14) and its hand-off views, was brought forward to 67b019a, whose two
commits since change runs/signoff.csv alone, and ran `make signoff SIGNOFF_ARGS=--release`;
signoff-9 is the top's run with the release bars in the same clone on 04db901 (runs/signoff-9.rst). Timing
is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty unless a fast
figure is given; figures that involve the SRAMs rest on their typical-only models and are
estimates. Release 1.1's figures follow in brackets where they differ.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Match rate (workload run) | 1000 per 1000 cycles | 1000 | top bench workload, signoff-8 |
| Payload flit rate | 1000 per 1000 cycles | 1000 | top bench workload, signoff-8 |
| Posting rate | 250 per 1000 cycles | 250 | top bench workload, signoff-8 |
| Posting rate while headers rotate over occupied sets of one bank | 250 per 1000 cycles | two or three sets 250; four or five sets with every lookup on way 0's word 250 (1.1: 0), headers 687 to 750 per 1000 with postings into empty sets and about 700 with postings into sets with room; four_sets and five_sets runs 184 to 212 and 190 to 233 (1.1: 79 to 191, 108 to 205); inserts that need a read 138 | top bench burst, signoff-8 (250 postings, 750 headers); header range at the top's ports over seeds 1 to 8 (doc/specification.rst, Throughput); `make hot-sets`, seeds 1 to 8, at 59d74ff |
| Longest wait of a refused bank access | none set | 17 cycles from its first refusal (by the RTL), 63 cycles seen for an insert credit | doc/bank.rst; bank bench hot_sets |
| Header accept to verdict at the delivery partition | 12 cycles | 11 | top bench latency, signoff-8 |
| Bank, sign-off setup / hold | 0 ps | +33.8 at SS / +9.9 at FF (1.1: +41.6 / +9.9) | bank-route-9, signoff-8 |
| Delivery, sign-off setup / hold | 0 ps | +18.0 at SS / +11.4 at FF | delivery-route-8, signoff-8 |
| Top, routed setup / hold with partition views | 0 ps | flow -0.3 slow / +10.1 fast against port budgets 50 ps (setup) and 30 ps (hold) harder; sign-off +32.5 at SS / +9.7 at FF (1.1: +44.4 / +9.1) | top-route-14, signoff-8 |
| Flat timing across both levels, setup / hold | 0 ps | func +16.2, +233.3 / +28.3, +10.1; shift +2847.4, +3410.3 / as func (1.1: +4602.4, +5051.0 with scan_en held); every partition boundary at least +59.2 ps setup slow and +54.3 ps hold fast; no endpoint untimed | top-route-14, signoff-8 (make flat-timing) |
| Every endpoint of the hand-off views timed, both modes | 0 untimed | 0 at every level (1.1's shift constraints: bank 10,216, delivery 10,789, top 12,687) | signoff-8 (`make check-views-timed`) |
| H-tree tap arrivals | within 20 ps | 3.6 slow, 2.3 fast | top-route-14, signoff-8 |
| Insertion delay | 600 ps | 576.1 slow, 363.8 fast (latest late arrival) | top-route-14, signoff-8 (flat timing) |
| Skew over all registers of both levels | 100 ps | 53.6 slow, 38.6 fast | top-route-14, signoff-8 (flat timing) |
| Hold buffers | under 10% of cell area | bank 1.45%, delivery 4.37%, top 2.14% (every delay cell counted) | signoff-8 (`make project-checks`) |
| SLVT cells | at most 25% | bank 3.52%, delivery 2.73%, top 13.05% | signoff-8 (`make project-checks`) |
| Static drop | 1% in a partition, 2% in the top | bank 0.18%, delivery 0.15%, top 1.35% (worst rail) | signoff-8 |
| Power, workload run at TT | none set | bank 61.3 mW (43.7 mW of it the SRAMs' Liberty figures), delivery 54.3 mW, top 336.4 mW in all, 315.9 mW of it the partitions and SRAMs (1.1: 61.1, 54.3, 333.5) | signoff-8 |
| Utilization | 54% | bank 54.8%, delivery 55.0% | bank-route-9, delivery-route-8 |
| Mutants caught by the level's own bench (all, control) | 85% / 70% | bank 96.7%, 95%; delivery 93.3%, 100%; top 90.0% (27 of 30), 85% (17 of 20); with the cases added after the release: bank 100%, 100%; top 93.3%, 100% | signoff-8, signoff-9; mutants-5 |
| Cells at synthesis | planned 44,000 / 40,000 / 54,000 | bank 42,974, delivery 30,518, top own logic 48,113 | signoff-8 |
| Outline | about 3:2, at most 209,130 um2 | 557.7 x 371.5 um, 207,201 um2 (1.50); 0.864 um wider than 1.1, since each bank grew by one width step | top-route-14 |

## Status

Release 1.2 (commit 04db901, tag `v1.2`) is signed off: every level has SIGNOFF PASS with the
release bars.

- `tme_bank`: SIGNOFF PASS, 28 checks, with its own design bench (tb/bank/), 12 runs (signoff-8).
- `tme_delivery`: SIGNOFF PASS, 28 checks, with its own design bench (tb/delivery/) (signoff-8).
- `tme_top`: SIGNOFF PASS, 30 checks, among them timing in both modes at every corner,
  gate-level simulation (24 of 24), mutants, power, static drop, LVS, DRC, routing, clocks, lock,
  record and levels (signoff-9, 6,740 s). Its first release run in signoff-8 failed the record
  check alone: the top's record run had been made where the partitions' own runs were not to be
  found, and the sign-off command counts a partition's power from its own run, so that record
  lacked the partitions' power. 04db901 records it again (336.42 mW), and signoff-9 ran the top on
  it beside the partitions' release runs.
- Project steps of the same layouts: every one passed in signoff-8's make run (views, project
  checks and their cases, flat timing and its cases, the clock targets and their cases).

The lock check ran in the release run's clone, which has the locked limits beside it, and passed
at every level. The records in runs/signoff.csv were written by runs with `--record` on the same
layouts before the release run, since the sign-off command takes no `--record` with `--release`.

Commits after `v1.2` add bench cases for the surviving mutants, mend the bank unit bench, add a
proof of the delivery queue and change documents; rtl/, constraints and the flow are release 1.2's. They are checked by CI, by the
sign-off command's bench, coverage and mutants checks on their own (runs/mutants-5.rst) and by
the proof; no whole sign-off run was made on them.

Release 1.1 (commit 31aa62d, tag `v1.1`) and release 1.0 (commit 609ae66, tag `v1.0`) were
signed off by their release runs (runs/signoff-7.rst, runs/signoff-6.rst). `signoff/pending` is
empty. The tags were made in the working checkout and may not be carried with the repository;
`git tag -a v1.2 04db901`, `git tag -a v1.1 31aa62d` and `git tag -a v1.0 609ae66` make them again.

Open, and what is known of it:

- **Mutant survivors.** Release 1.2's draws (runs/signoff-8.rst, signoff-9.rst) left ten
  survivors; cases added to the benches after the release catch six of them, a proof of the
  delivery queue (`make prove-delivery-queue`) shows two unreachable, and two at the top are argued
  unreachable from the RTL without a proof (runs/mutants-5.rst). On those benches the default
  draws catch bank 30 of 30 and 20 of 20, top 28 of 30 and 20 of 20; the top's second draw
  (`--seed 2`) 28 of 30 and 18 of 20, where one survivor (`rtl/tme_bank_queue.sv:198`, a key
  signature bit of one insert-queue slot) is open and three are argued unreachable; the bank's
  second draw 29 of 30 and 18 of 20, where one survivor (`rtl/tme_bank_rmw.sv:489`) is open until
  doc/bank.rst says whether a scrub access let through ends the lookup holds, and two are argued
  unreachable; the delivery partition's 30 of 30 and 20 of 20. The added cases came after the
  `v1.2` tag and are not part of its sign-off.
- **Bank unit bench at release 1.2**: it ignored `rsp_lookup_hold`, so outside the release bars
  (which leave this extra bench out) the bank's coverage check failed on the bank's hold
  assertion in its seed-2 run; mended after `v1.2` (runs/mutants-5.rst). Its drives at the clock
  edge fall a cycle apart in the two simulators, so its lookups wait two cycles per hold.
- **Inserts that need a read** of their tag word reach 138 per 1000 cycles when lookups read
  every word every cycle, and the four_sets and five_sets runs reach 184 to 233, not the
  specification's 250. Where the insert needs no read, as into an empty set, the bank reaches 250
  at any rate of lookups (`make hot-sets`). The four banks' holds fall on one phase only because
  they leave reset together.
- **CNT_ECC_CORR** still has three known departures from "once for each error". The wildcard
  table counts one error twice when a lookup's correction arrives while another word is written
  (the scrubber counts it again), and when a third word evicts a buffered, counted correction;
  the wildcard unit bench's `counts` case checks both and fails on them (3 errors), and the top
  bench does not reach them (runs/faults-1.rst). A bank entry committed while four write-backs wait,
  none of its word, goes uncounted (doc/bank.rst).
- The unit benches in tb/unit (wildcard table, APB registers, top units) are part of no sign-off
  configuration of the top and were run by hand.
- The top's layout times its port budgets 50 ps (setup) and 30 ps (hold) harder than specified,
  set from the two shifts of the reference register seen between the top's own timing and flat
  timing (runs/closure-2.rst); a later layout may see a larger one, which flat timing would show.
  The flow's own shift-mode figures read the shift constraints over the func ones and keep
  scan_en at 0; the shift mode's figures are those of sign-off and flat timing.
- Each bank grew by one width step, so the die is 0.864 um wider than in release 1.1 and every
  signal pin stands 0.432 um further east, in the same order (doc/pins.rst).
- `make model` runs both protocol models and nine planted faults and passes (831 s). With the
  host duty for every overflow, the message model's runs with a fault were cut to 3 receives
  and 2 headers (and 4 and 1); faults that meet three headers, or two headers and four receives,
  are not checked with the present host, and the model does not show that the host's wait for
  the status 6 completion is needed. A posting sent again into a set that is still full is
  returned again, and the model checks no progress out of the overflow state.
- The top's sign-off run takes eight jobs: in release 1.0's recorded run the machine's memory in
  use peaked at 24.6 GB, and a run at ten jobs once needed 47.6 GB of 48. The two partitions' runs
  fit side by side.
- Known weaknesses:
  - The insertion delay leaves 23.9 ps to its 600 ps limit, since the clock gates add a stage to
    every gated branch. The skew of 53.6 ps uses mid arrivals; with the 5% derates the spread is
    127.8 ps slow (doc/integration.rst).
  - The static drop budget of 3% is spent inside the block, 1.35% at the top with each
    partition one node and up to 0.18% inside a partition, so little is left to the chip's grid.
  - Scripts that repeat code: the `result` proc of four check scripts in scripts/,
    flow/eco_procs.tcl beside flow/eco.tcl (release 1.1's ECO), and the code's column order in
    the bank bench beside the bank unit bench.
  - The top bench's twelve runs take about 180 s in all in the sign-off command's simulator (186 s
    on the bench of runs/mutants-5.rst), the bank's about 50 s; the command notes that more than
    40 s makes gate-level simulation and mutant runs slow, and sets no bar on it. Several mutant
    cases rest on the design's timing as built (runs/mutants-5.rst).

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
`make picture-release` the merged one. `make prove-delivery-queue` proves that the delivery
partition's verdict queue never passes its depth under the sender's 32 credits (outside CI; also a
project check). The tags `v1.0`, `v1.1` and `v1.2` build the releases.

The project needs these installed tools: the sign-off command `signoff`, which is the project's
sign-off; the synthesis, layout, simulation and equivalence tools, whose versions and steps are in
`tools/README.rst` (every command line that names them is in `tools/`); OpenROAD, OpenSTA (`sta`), Yosys,
Verilator and KLayout; ImageMagick (`magick`), for the routed picture; SBY with Yices, for the proofs in tools/proofs; and the ASAP7 platform of OpenROAD-flow-scripts. The protocol models need
the Debian package `rumur`.
