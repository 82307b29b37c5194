# Greeneye-TME

Greeneye-TME is the receive tag-matching engine of a 400 Gb/s HPC NIC. The host posts receives on a
256-bit port, each with a 72-bit key, two wildcard bits and a buffer descriptor. Every arriving
message header consumes the oldest posted receive that matches it, and the engine writes the
payload into that buffer and reports a completion. Headers that find nothing leave as unexpected
notifications, with their payload in a ring in host memory. The design is built in ASAP7 at
1.0 GHz in two levels: four mirrored match banks (`tme_bank`) and a delivery partition
(`tme_delivery`) under the top level (`tme_top`), which holds the wildcard table, the final
select and the APB registers. It has 31 SRAM macros.

![Merged layout of release 1.6: the four match banks in the corners with their SRAMs as the blank blocks, the delivery partition at the south of the centre column, and the top's own M7 wires in red over the centre](doc/images/tme_top_merged.png)

The picture is drawn from the merged GDS of release 1.6 (`make picture-release`, flow/picture_merged.py),
with the metal layers M1 to M4 and M7; the SRAMs have no layout in the kit.

## Release 1.6

Release 1.6 mends two faults of release 1.5 in the wildcard table's lookup holds
(runs/faults-5.rst). A posting beside a stored entry needs a read and then a write of its word, and
under headers that read the table's SRAM in every cycle such postings got through at one every
eighth cycle or slower, where the specification gives one every fourth. While the table serves such
a posting, an injection or a read-modify-write under its holds, it now also holds in the cycle after
the banks' hold cycle, so the holds take two header cycles in four there: one match a cycle is
missed, and headers are accepted at 500 per 1000 cycles (40 postings and 80 headers in 160 cycles;
top bench, burst run, four-state simulator, 10c08b3). The holds for postings now start only once the
queue's oldest posting has waited 8 cycles for its entry word while three or more postings wait for
theirs, or 32 cycles alone; write-backs and injections start them after 8 refusals running, as
before. Where the lookups leave the SRAM free cycles often enough, the holds cost no header cycle
(1000 headers, 1000 flits and 250 postings per 1000 cycles with headers over four occupied wildcard
sets, the same runs). The rules are in doc/specification.rst (Throughput). The top bench's burst run
has both cases, which fail on release 1.5 and pass on 1.6. The top is laid out again from RTL
(top-route-23) with the scripts of release 1.5; the partitions' RTL and scripts did not change, and
their layouts are rebuilt from them (bank-route-9, delivery-route-8).

Release 1.5 (tag `v1.5`) added the wildcard table's lookup holds (runs/faults-4.rst), release 1.4
(tag `v1.4`) mended the wait of wildcard write-backs under headers over two or three occupied sets
(runs/faults-3.rst), release 1.3 (tag `v1.3`) the wildcard table's double count of CNT_ECC_CORR
(runs/faults-2.rst), and release 1.2 (tag `v1.2`) laid out every level again and mended five
faults of release 1.1 (runs/faults-1.rst). Release 1.1 was release 1.0 with a functional ECO on
the bank and a timing ECO on the top, made on the routed databases (runs/eco-1.rst). Its ECO
scripts and patches (eco/, flow/eco_*.tcl, scripts/eco_*.py, signoff/*_eco1.toml) are no longer
part of the build or CI, and run with the Makefile of commit 31aa62d, tagged `v1.1`.

## Targets and results

**Release 1.6 is commit 26146c1 (`v1.6`), signed off at every level (Status).** Release
1.5 is commit aa06eba (`v1.5`), release 1.4 commit dcb0377 (`v1.4`), release 1.3 commit 956c74a
(`v1.3`), release 1.2 commit 04db901 (`v1.2`), release 1.1 commit 31aa62d (`v1.1`), release 1.0
commit 609ae66 (`v1.0`). Figures come from the runs named (runs/ has each run's record,
runs/runs.csv the table of layout runs). signoff-14 is the release run of 1.6
(runs/signoff-14.rst): a clean checkout built every level and its hand-off views from an empty
build folder (bank-route-9, delivery-route-8, top-route-23), ran the sign-off command with the
release bars on every level and ran the project's steps. Timing is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 30 ps setup uncertainty unless a fast figure is given; figures that involve
the SRAMs rest on their typical-only models and are estimates. Release 1.5's figures follow in
brackets where they differ.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Match rate (workload run) | 1000 per 1000 cycles | 1000 | top bench workload, signoff-14 |
| Payload flit rate | 1000 per 1000 cycles | 1000 | top bench workload, signoff-14 |
| Posting rate | 250 per 1000 cycles | 250 | top bench workload, signoff-14 |
| Posting rate while headers rotate over occupied sets of one bank | 250 per 1000 cycles | two or three sets 250; four or five sets with every lookup on way 0's word 250, headers 687 to 750 per 1000 with postings into empty sets and about 700 with postings into sets with room; four_sets and five_sets runs 184 to 212 and 190 to 233; inserts that need a read 138 | top bench burst, signoff-14 (250 postings, 750 headers); header range at the top's ports over seeds 1 to 8 (doc/specification.rst, Throughput); `make hot-sets`, seeds 1 to 8, at 59d74ff |
| Wildcard posting rate while headers rotate over occupied wildcard sets | 250 per 1000 cycles | two sets 250; with one or two corrected words waiting for their write-backs, headers over two or three sets, 250 (40 postings and 160 headers in 160 cycles); postings into empty sets, headers over six, eight or twelve sets 250, with 750 headers per 1000 cycles (40 postings and 120 headers in 160 cycles); postings beside stored entries, headers over two to twelve sets 250, with 500 headers per 1000 cycles (40 postings and 80 headers): one match a cycle is missed while the holds run (1.5: 100 to 212 postings beside stored entries) | top bench burst and counts, four-state simulator, seeds 1 to 3 and 5 to 8, at 10c08b3, and signoff-14 |
| Headers, flits and postings while wildcard writes find cycles that lookups leave | 1000, 1000 and 250 per 1000 cycles | 1000, 1000 and 250 in each round (1.5: 988 to 999 headers in 45 of 80 rounds) | top bench burst, `wildcard_free_cycles`, four-state simulator at 10c08b3 (80 rounds over seeds 1 to 8), and signoff-14 |
| Longest wait of a refused bank access | none set | 17 cycles from its first refusal (by the RTL), 63 cycles seen for an insert credit | doc/bank.rst; bank bench hot_sets |
| Header accept to verdict at the delivery partition | 12 cycles | 11 | top bench latency, signoff-14 |
| Bank, sign-off setup / hold | 0 ps | +33.8 at SS / +9.9 at FF | bank-route-9, signoff-14 |
| Delivery, sign-off setup / hold | 0 ps | +18.0 at SS / +11.4 at FF | delivery-route-8, signoff-14 |
| Top, routed setup / hold with partition views | 0 ps | flow -0.4 slow / +4.3 fast against port budgets 50 ps (setup) and 30 ps (hold) harder; sign-off +43.6 at SS / +7.5 at FF, on `scan_in[24]` into an APB crossing register (1.5: +29.0 / +0.66) | top-route-23, signoff-14 |
| Flat timing across both levels, setup / hold | 0 ps | func +15.1, +221.8 / +28.3, +10.0; shift +2147.2, +3082.9 / as func (1.5: func +29.0, +218.4 / +28.3, +10.0; shift +1834.0, +2944.1); every partition boundary at least +38.2 ps setup slow and +36.6 ps hold fast; no endpoint untimed | top-route-23, signoff-14 (make flat-timing) |
| Every endpoint of the hand-off views timed, both modes | 0 untimed | 0 at every level | signoff-14 (`make check-views-timed`) |
| H-tree tap arrivals | within 20 ps | 4.4 slow, 1.9 fast | top-route-23, signoff-14 |
| Insertion delay | 600 ps | 575.6 slow, 363.3 fast (latest late arrival) | top-route-23, signoff-14 (flat timing) |
| Skew over all registers of both levels | 100 ps | 66.8 slow, 47.4 fast (1.5: 49.9, 40.9) | top-route-23, signoff-14 (flat timing) |
| Hold buffers | under 10% of cell area | bank 1.45%, delivery 4.37%, top 1.67% (every delay cell counted) | signoff-14 (`make project-checks`) |
| SLVT cells | at most 25% | bank 3.52%, delivery 2.73%, top 12.51% | signoff-14 (`make project-checks`) |
| Static drop | 1% in a partition, 2% in the top | bank 0.18%, delivery 0.15%, top 1.35% (worst rail) | signoff-14 |
| Power, workload run at TT | none set | bank 61.3 mW (43.7 mW of it the SRAMs' Liberty figures), delivery 54.3 mW, top 336.2 mW in all, 315.9 mW of it the partitions and SRAMs (1.5: 335.1) | signoff-14 |
| Utilization | 54% | bank 54.8%, delivery 55.0% | bank-route-9, delivery-route-8 |
| Mutants caught by the level's own bench (all, control) | 85% / 70% | bank 100% (30 of 30), 100%; delivery 96.7% (29 of 30; 1.5: 28 of 30), 100%; top 93.3% (28 of 30), 100% (20 of 20; 1.5: 19 of 20) | signoff-14 |
| Cells at synthesis | planned 44,000 / 40,000 / 54,000 | bank 42,968, delivery 30,514, top own logic 49,642 (1.5: 49,474) | signoff-14 |
| Outline | about 3:2, at most 209,130 um2 | 557.7 x 371.5 um, 207,201 um2 (1.50) | top-route-23 |

## Status

Release 1.6 (commit 26146c1, tag `v1.6`) is signed off: every level has SIGNOFF PASS with
the release bars, each run from a clean checkout (runs/signoff-14.rst).

- `tme_bank`: SIGNOFF PASS, 28 checks, with its own design bench (tb/bank/), 12 runs.
- `tme_delivery`: SIGNOFF PASS, 28 checks, with its own design bench (tb/delivery/).
- `tme_top`: SIGNOFF PASS, 30 checks, among them timing in both modes at every corner,
  gate-level simulation (24 of 24), mutants, power, static drop, LVS, DRC, routing, clocks, lock,
  record and levels (4,096 s).
- Project steps of the same layouts: every one passed (views, project checks and their cases, flat
  timing and its cases, the clock targets and their cases).

The lock check ran in the release run's clone, which has the locked limits beside it, and passed
at every level. The top's record in runs/signoff.csv was written by runs with `--record` on the
same layout in the working checkout, since the sign-off command takes no `--record` with
`--release`: bench, size, placement, routing, slack and the constraint audit in one run, and power
in another, which counts each partition's power from a run of its own that judged the same GDS
file. The partitions' records are release 1.2's, which their release runs met.

Releases 1.5 (commit aa06eba, tag `v1.5`), 1.4 (commit dcb0377, tag `v1.4`), 1.3 (commit 956c74a,
tag `v1.3`), 1.2 (commit 04db901, tag `v1.2`), 1.1 (commit 31aa62d, tag `v1.1`) and 1.0 (commit
609ae66, tag `v1.0`) were signed off by their release runs (runs/signoff-12.rst, signoff-11.rst,
signoff-10.rst, signoff-8.rst and signoff-9.rst, signoff-7.rst, signoff-6.rst). `signoff/pending`
is empty. The tags were made in the working checkout and may not be carried with the repository;
`git tag -a v1.6 26146c1`, `git tag -a v1.5 aa06eba`, `git tag -a v1.4 dcb0377`, `git tag -a v1.3
956c74a`, `git tag -a v1.2 04db901`, `git tag -a v1.1 31aa62d` and `git tag -a v1.0 609ae66` make
them again.

Open, and what is known of it:

- **Mutant survivors.** Release 1.6's default draws (runs/signoff-14.rst) catch bank 30 of 30 and
  20 of 20, delivery 29 of 30 and 20 of 20, and top 28 of 30 and 20 of 20. The delivery partition's
  survivor, `rtl/tme_clock_gate.sv:8`, is one of the two that `make prove-delivery-queue` shows
  unreachable (runs/mutants-5.rst); the top's two (`rtl/tme_top_select.sv:450`, a sequence bit of
  pool slot 6, and `rtl/tme_top_returns.sv:334`, the claim count's bit 1) are argued unreachable
  from the RTL without a proof (runs/mutants-5.rst). A one-line fault outside the draws, a return
  queue entry that keeps its status when the queue moves up (`rtl/tme_top_returns.sv:233`), and
  the same fault on the unit and set fields, are caught by the ecc run's flush behind a full return
  queue, applied by hand (runs/mutants-6.rst); that case does not itself check that the queue
  popped between two statuses, which rests on a monitor's count on one seed. The second draws
  (`--seed 2`) were not run on releases 1.3 to 1.6. On release 1.2's RTL with the same bank bench
  and the top bench without the later count cases they caught top 28 of 30 and 18 of 20, where one
  survivor (`rtl/tme_bank_queue.sv:198`, a key signature bit of one insert-queue slot) is open and
  three are argued unreachable, and bank 29 of 30 and 18 of 20, where one survivor
  (`rtl/tme_bank_rmw.sv:489`) is open until doc/bank.rst says whether a scrub access let through
  ends the lookup holds, and two are argued unreachable. Bench cases rest on the design's timing
  as built, and a random draw that moves can hide a mutant (runs/mutants-6.rst).
- **CNT_ECC_CORR.** Two cases are left to the scrubber and can go uncounted, as doc/interface.rst
  (ECC counters) states: a bank correction found while its bank's four write-backs wait, none of
  them for its word, and a wildcard correction found while both of the table's buffered words wait
  for their write-backs, neither of them its own. Either is counted once the scrubber or a later
  lookup corrects the word, and not at all if the entry is consumed first.
- **Wildcard lookup holds cost header cycles.** While a write of the wildcard table waits for
  its SRAM under lookups in every cycle, the table's holds take one header cycle in four, and two
  while postings beside stored entries or an injection are served, so one match a cycle is missed:
  with headers rotating over six or more occupied wildcard sets and wildcard postings every fourth
  cycle, 40 postings and 120 headers in 160 cycles into empty sets (750 headers per 1000 cycles),
  and 40 postings and 80 headers beside stored entries over two to twelve sets (500 per 1000;
  top bench, burst run, `wildcard_rotation`). The second hold cycle is the one after the banks'
  hold cycle; no run measures a bank's and the table's holds together beside stored entries. The
  table's holds fall in the banks' hold cycles only because the banks leave reset a fixed two
  cycles after the table (a probe, runs/faults-4.rst). The start of the holds for postings (the
  head's wait of 8 cycles with three postings waiting, or 32 alone) was chosen from the
  simulated workloads of runs/faults-5.rst, not proved: a workload whose lookups read the SRAM in
  32 cycles running with sparse postings can still raise a hold where the queue would have taken
  the wait, and a word read for a posting can still be taken from the table's buffer by the
  lookups' words before its write, outside the holds, so that it is read again. The bench measures
  rotations over 2, 3, 5, 6 and 8 sets, and 4 and 12 by hand; others are not measured. The
  wildcard unit bench (tb/unit) does not follow the hold; it passed on 10c08b3, run by hand.
- **The banks' holds keep release 1.5's rules.** A bank's insert beside a stored entry needs a
  read and a write, and its holds give each waiting access one cycle in four and start after 8
  refusals running, whether or not the bank's queue would have taken the wait; the bank's RTL did
  not change in release 1.6 (inserts that need a read, below). In the burst run's
  `wildcard_free_cycles` case, whose bank postings go to occupied sets, no header cycle was lost
  in the window; other bank workloads were not measured for holds that the queue would not need.
- **Top bench, count_wildcard_waiting alone with no error over three sets**
  (`+test=count_wildcard_waiting +waiting_errors=0 +waiting_sets=3`) fails in the four-state
  simulator on releases 1.3 to 1.6 alike (6 errors): the scrubber reads an SRAM word that no earlier
  case wrote, under a way whose posting still waits in the queue, and the port's hold for a fresh
  correction takes that way's unknown single-error flag without masking the queued way
  (runs/faults-3.rst). The committed rounds and the design file's runs do not meet it; the RTL is
  unchanged for it.
- **Inserts that need a read** of their tag word reach 138 per 1000 cycles when lookups read
  every word every cycle, and the four_sets and five_sets runs reach 184 to 233, not the
  specification's 250. Where the insert needs no read, as into an empty set, the bank reaches 250
  at any rate of lookups (`make hot-sets`). The four banks' holds fall on one phase only because
  they leave reset together. At the top, the postings that the holds delay fill the pool's reserve
  while in flight, so headers lose more than the holds' one cycle in four (doc/specification.rst,
  Throughput).
- **Top bench, burst run with `+seed=4`**: it stops at cycle 518 on the testbench's own model
  ("posting admitted while its set count is undecided"), on release 1.2's RTL too. The design file
  runs the burst run with the default seed, which passes, as do seeds 1 to 3 and 5 to 8.
- The unit benches in tb/unit (wildcard table, APB registers, top units) are part of no sign-off
  configuration of the top and were run by hand. The bank unit bench's drives at the clock edge
  fall a cycle apart in the two simulators, so its lookups wait two cycles per hold.
- **Top port budgets.** The top's layout times its port budgets 50 ps (setup) and 30 ps (hold)
  harder than specified, set from the two shifts of the reference register seen between the top's
  own timing and flat timing on release 1.2's first tops (runs/closure-2.rst). On top-route-23 the
  flow ends at -0.4 ps setup (`post_data[132]` into the posting stage) and +4.3 ps hold
  (`hdr_data[61]` into the header CRC register) against the harder budgets; the sign-off command
  gives +43.6 ps setup at SS and +7.5 ps hold at FF, the hold on `scan_in[24]` into an APB
  crossing register's scan input, with the 10 ps hold uncertainty counted (runs/signoff-14.rst),
  and flat timing at least +10.0 ps. The header CRC register's inputs have long and short paths
  alike, so a hold repair at the register costs setup. The flow's own shift-mode figures read the
  shift constraints over the func ones and keep scan_en at 0; the shift mode's figures are those
  of sign-off and flat timing.
- The top's register trees aim at a leaf slew of 33 ps (from top-route-17) and take a skew limit
  of 53 ps (from top-route-19), each set from one observation of the tree builder on one
  placement, and each SRAM clock pin of the top gets a BUFx12f (from top-route-21). The insertion
  delay of top-route-23 leaves 24.4 ps to its limit, and its skew over all registers is 66.8 ps
  slow, up from 49.9 ps on top-route-22 with the same settings.
- `make model` runs both protocol models and nine planted faults and passes (831 s). With the
  host duty for every overflow, the message model's runs with a fault were cut to 3 receives
  and 2 headers (and 4 and 1); faults that meet three headers, or two headers and four receives,
  are not checked with the present host, and the model does not show that the host's wait for
  the status 6 completion is needed. A posting sent again into a set that is still full is
  returned again, and the model checks no progress out of the overflow state. The pipeline model
  has no lookup holds; a hold only leaves a cycle without a header.
- The top's sign-off run takes eight jobs and, with the command's own process, up to about 25 GB.
  A top run beside both partitions' runs ran the machine out of memory in release 1.3's first
  record run (runs/signoff-10.rst); the two partitions' runs fit side by side.
- Known weaknesses:
  - The insertion delay leaves 24.4 ps to its 600 ps limit, since the clock gates add a stage to
    every gated branch. The skew of 66.8 ps uses mid arrivals; with the 5% derates the spread is
    139.3 ps slow (doc/integration.rst). The limit is judged on rising edges, at which every
    register and SRAM of the design is clocked; the falling edge reaches a bank tag SRAM's clock
    pin 610.53 ps after `clk` at the slow corner (flat timing on top-route-23, latency report),
    and the sign-off command's pulse-width check passes with +354 ps at SS (signoff-14).
  - The static drop budget of 3% is spent inside the block, 1.35% at the top with each
    partition one node and up to 0.18% inside a partition, so little is left to the chip's grid.
  - Code that repeats: the `result` proc of four check scripts in scripts/,
    flow/eco_procs.tcl beside flow/eco.tcl (release 1.1's ECO), the code's column order in
    the bank bench beside the bank unit bench, and the wildcard table's hold count
    (rtl/tme_wildcard.sv) beside the bank's (rtl/tme_bank_rmw.sv), in two levels.
  - The top bench's twelve runs took 89 s in all in the sign-off command's simulator in the
    release run (signoff-14), and the bank's 23 s of simulation; the command notes that more than
    40 s makes gate-level simulation and mutant runs slow, and sets no bar on it. Several bench
    cases rest on the design's timing as built (runs/mutants-5.rst, runs/mutants-6.rst,
    runs/faults-2.rst to runs/faults-5.rst).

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
project check). The tags `v1.0` to `v1.5` build the releases.

The project needs these installed tools: the sign-off command `signoff`, which is the project's
sign-off; the synthesis, layout, simulation and equivalence tools, whose versions and steps are in
`tools/README.rst` (every command line that names them is in `tools/`); OpenROAD, OpenSTA (`sta`), Yosys,
Verilator and KLayout; ImageMagick (`magick`), for the routed picture; SBY with Yices, for the proofs in tools/proofs; and the ASAP7 platform of OpenROAD-flow-scripts. The protocol models need
the Debian package `rumur`.
