# Greeneye-TME

Greeneye-TME is the receive tag-matching engine of a 400 Gb/s HPC NIC. The host posts receives on a
256-bit port, each with a 72-bit key, two wildcard bits and a buffer descriptor. Every arriving
message header consumes the oldest posted receive that matches it, and the engine writes the
payload into that buffer and reports a completion. Headers that find nothing leave as unexpected
notifications, with their payload in a ring in host memory. The design is built in ASAP7 at
1.0 GHz in two levels: four mirrored match banks (`tme_bank`) and a delivery partition
(`tme_delivery`) under the top level (`tme_top`), which holds the wildcard table, the final
select and the APB registers. It has 31 SRAM macros.

![Merged layout of release 1.5: the four match banks in the corners with their SRAMs as the blank blocks, the delivery partition at the south of the centre column, and the top's own M7 wires in red over the centre](doc/images/tme_top_merged.png)

The picture is drawn from the merged GDS of release 1.5 (`make picture-release`, flow/picture_merged.py),
with the metal layers M1 to M4 and M7; the SRAMs have no layout in the kit.

## Release 1.5

Release 1.5 mends one fault of releases 1.3 and 1.4: headers that rotated every cycle over six or
more occupied wildcard sets read the wildcard table's SRAM in every cycle, a posting's write
waited for a cycle without a lookup read without bound, and `post_ready` stayed 0 for every
posting while the headers ran. The table now raises its lookup hold once a write-back, a
posting's write or read or an injection has waited 8 cycles running, and then every fourth cycle
until no such access is left; the top keeps `hdr_ready` at 0 a cycle after each hold
(doc/specification.rst, Throughput). Release 1.4's write-back priority and the count rule of
release 1.3 are unchanged. The cost is one header cycle in four while the holds run: in the
failing workload 40 postings and 120 headers are accepted in 160 cycles, so one match a cycle is
missed there (750 headers per 1000 cycles). The top bench's burst run has the case, with headers
over six and over eight sets, which fails on release 1.4 and passes on 1.5 (runs/faults-4.rst).
The top is laid out again from RTL (top-route-22), with the top's register trees built under a
skew limit of 53 ps in place of 30 and each SRAM clock pin of the top behind a BUFx12f
(runs/signoff-12.rst). The partitions' RTL and scripts did not change; their layouts are rebuilt
from the inputs of release 1.2 (bank-route-9, delivery-route-8), and their sign-off figures equal
release 1.4's.

Release 1.4 (tag `v1.4`) mended the wait of wildcard write-backs under headers over two or three
occupied sets (runs/faults-3.rst). Release 1.3 (tag `v1.3`) mended the wildcard table's double count of CNT_ECC_CORR
(runs/faults-2.rst). Release 1.2 (tag `v1.2`) laid out every level again and mended five faults of
release 1.1 (runs/faults-1.rst). Release 1.1 was release 1.0 with a functional ECO on the bank and
a timing ECO on the top, made on the routed databases (runs/eco-1.rst). Its ECO scripts and patches
(eco/, flow/eco_*.tcl, scripts/eco_*.py, signoff/*_eco1.toml) are no longer part of the build or CI,
and run with the Makefile of commit 31aa62d, tagged `v1.1`.

## Targets and results

**Release 1.5 is commit aa06eba (`v1.5`), signed off at every level (Status).** Release
1.4 is commit dcb0377 (`v1.4`), release 1.3 commit 956c74a (`v1.3`), release 1.2 commit 04db901
(`v1.2`), release 1.1 commit 31aa62d (`v1.1`), release 1.0 commit 609ae66 (`v1.0`). Figures come
from the runs named (runs/ has each run's record, runs/runs.csv the table of layout runs).
signoff-12 is the release run of 1.5 (runs/signoff-12.rst): a clean checkout built every level and
its hand-off views from an empty build folder (bank-route-9, delivery-route-8, top-route-22), ran
the sign-off command with the release bars on every level and ran the project's steps. Timing is
at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty unless a fast
figure is given; figures that involve the SRAMs rest on their typical-only models and are
estimates. Release 1.4's figures follow in brackets where they differ.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Match rate (workload run) | 1000 per 1000 cycles | 1000 | top bench workload, signoff-12 |
| Payload flit rate | 1000 per 1000 cycles | 1000 | top bench workload, signoff-12 |
| Posting rate | 250 per 1000 cycles | 250 | top bench workload, signoff-12 |
| Posting rate while headers rotate over occupied sets of one bank | 250 per 1000 cycles | two or three sets 250; four or five sets with every lookup on way 0's word 250, headers 687 to 750 per 1000 with postings into empty sets and about 700 with postings into sets with room; four_sets and five_sets runs 184 to 212 and 190 to 233; inserts that need a read 138 | top bench burst, signoff-12 (250 postings, 750 headers); header range at the top's ports over seeds 1 to 8 (doc/specification.rst, Throughput); `make hot-sets`, seeds 1 to 8, at 59d74ff |
| Wildcard posting rate while headers rotate over occupied wildcard sets | 250 per 1000 cycles | two sets 250; with one or two corrected words waiting for their write-backs, headers over two or three sets, 250 (40 postings and 159, 160 and 160 headers in 160 cycles); headers over six or eight sets 250, with 750 headers per 1000 cycles (40 postings and 120 headers in 160 cycles: one match a cycle is missed while the holds run) | top bench burst and counts, signoff-12 (1.4: 0 postings over six or eight sets) |
| Longest wait of a refused bank access | none set | 17 cycles from its first refusal (by the RTL), 63 cycles seen for an insert credit | doc/bank.rst; bank bench hot_sets |
| Header accept to verdict at the delivery partition | 12 cycles | 11 | top bench latency, signoff-12 |
| Bank, sign-off setup / hold | 0 ps | +33.8 at SS / +9.9 at FF | bank-route-9, signoff-12 |
| Delivery, sign-off setup / hold | 0 ps | +18.0 at SS / +11.4 at FF | delivery-route-8, signoff-12 |
| Top, routed setup / hold with partition views | 0 ps | flow -7.5 slow / -32.2 fast against port budgets 50 ps (setup) and 30 ps (hold) harder; sign-off +29.0 at SS / +0.66 at FF, on `hdr_data[40]` into the header CRC register (1.4: +29.5 / +10.2) | top-route-22, signoff-12 |
| Flat timing across both levels, setup / hold | 0 ps | func +29.0, +218.4 / +28.3, +10.0; shift +1834.0, +2944.1 / as func (1.4: func +24.9, +222.1 / +28.3, +10.2; shift +2191.1, +3104.3); every partition boundary at least +29.1 ps setup slow and +38.2 ps hold fast; no endpoint untimed | top-route-22, signoff-12 (make flat-timing) |
| Every endpoint of the hand-off views timed, both modes | 0 untimed | 0 at every level | signoff-12 (`make check-views-timed`) |
| H-tree tap arrivals | within 20 ps | 5.0 slow, 5.0 fast | top-route-22, signoff-12 |
| Insertion delay | 600 ps | 581.0 slow, 368.8 fast (latest late arrival) | top-route-22, signoff-12 (flat timing) |
| Skew over all registers of both levels | 100 ps | 49.9 slow, 40.9 fast | top-route-22, signoff-12 (flat timing) |
| Hold buffers | under 10% of cell area | bank 1.45%, delivery 4.37%, top 1.76% (every delay cell counted) | signoff-12 (`make project-checks`) |
| SLVT cells | at most 25% | bank 3.52%, delivery 2.73%, top 11.06% | signoff-12 (`make project-checks`) |
| Static drop | 1% in a partition, 2% in the top | bank 0.18%, delivery 0.15%, top 1.35% (worst rail) | signoff-12 |
| Power, workload run at TT | none set | bank 61.3 mW (43.7 mW of it the SRAMs' Liberty figures), delivery 54.3 mW, top 335.1 mW in all, 315.9 mW of it the partitions and SRAMs (1.4: 335.0) | signoff-12 |
| Utilization | 54% | bank 54.8%, delivery 55.0% | bank-route-9, delivery-route-8 |
| Mutants caught by the level's own bench (all, control) | 85% / 70% | bank 100% (30 of 30), 100%; delivery 93.3% (28 of 30), 100%; top 93.3% (28 of 30), 95% (19 of 20; 1.4: 20 of 20, see Status) | signoff-12 |
| Cells at synthesis | planned 44,000 / 40,000 / 54,000 | bank 42,968, delivery 30,514, top own logic 49,474 (1.4: 49,450) | signoff-12 |
| Outline | about 3:2, at most 209,130 um2 | 557.7 x 371.5 um, 207,201 um2 (1.50) | top-route-22 |

## Status

Release 1.5 (commit aa06eba, tag `v1.5`) is signed off: every level has SIGNOFF PASS with
the release bars, each run from a clean checkout (runs/signoff-12.rst).

- `tme_bank`: SIGNOFF PASS, 28 checks, with its own design bench (tb/bank/), 12 runs.
- `tme_delivery`: SIGNOFF PASS, 28 checks, with its own design bench (tb/delivery/).
- `tme_top`: SIGNOFF PASS, 30 checks, among them timing in both modes at every corner,
  gate-level simulation (24 of 24), mutants, power, static drop, LVS, DRC, routing, clocks, lock,
  record and levels (5,434 s).
- Project steps of the same layouts: every one passed (views, project checks and their cases, flat
  timing and its cases, the clock targets and their cases).

The lock check ran in the release run's clone, which has the locked limits beside it, and passed
at every level. The top's record in runs/signoff.csv was written by runs with `--record` on the
same layout, since the sign-off command takes no `--record` with `--release`: bench, size,
placement, routing, slack and the constraint audit in the working checkout, and power in the
release run's clone, since the command counts a partition's power from a run of its own that
judged the same GDS file. The partitions' records are release 1.2's, which their release runs
met.

Releases 1.4 (commit dcb0377, tag `v1.4`), 1.3 (commit 956c74a, tag `v1.3`), 1.2 (commit 04db901,
tag `v1.2`), 1.1 (commit 31aa62d, tag `v1.1`) and 1.0 (commit 609ae66, tag `v1.0`) were signed off
by their release runs (runs/signoff-11.rst, signoff-10.rst, signoff-8.rst and signoff-9.rst,
signoff-7.rst, signoff-6.rst). `signoff/pending` is empty. The tags were made in the working
checkout and may not be carried with the repository; `git tag -a v1.5 aa06eba`, `git tag -a
v1.4 dcb0377`, `git tag -a v1.3 956c74a`, `git tag -a v1.2 04db901`, `git tag -a v1.1 31aa62d` and
`git tag -a v1.0 609ae66` make them again.

Open, and what is known of it:

- **Mutant survivors.** Release 1.5's default draws (runs/signoff-12.rst) catch bank 30 of 30 and
  20 of 20, delivery 28 of 30 and 20 of 20, and top 28 of 30 and 19 of 20. The top's control survivor,
  `rtl/tme_wildcard_queue.sv:224` (the insert queue's free pointer), was caught on release 1.4 by
  the burst run's wildcard drain case, whose six queued postings the wildcard lookup holds no
  longer let gather; 0a2babe, after the release, adds rounds that gather them again, which fail
  with the mutant applied by hand and pass on the RTL (runs/signoff-12.rst). On 0a2babe and on
  7bab5f4 `signoff run signoff/tme_top.toml --only bench,mutants` catches 28 of 30 and 20 of 20,
  with the two survivors below. On 8f817d5 it caught 19 of 20, since the new case moved the ecc
  run's random draw and the write-back case then missed control mutant 95
  (`rtl/tme_bank_rmw.sv:727`) by a one-in-64 chance, which 7bab5f4 takes away
  (runs/mutants-6.rst). The delivery partition's two
  survivors are the two that `make prove-delivery-queue` shows unreachable; the top's two
  (`rtl/tme_top_select.sv:450`, a sequence bit of pool slot 6, and `rtl/tme_top_returns.sv:334`,
  the claim count's bit 1) are argued unreachable from the RTL without a proof
  (runs/mutants-5.rst). A one-line fault outside the draws, a return queue entry that keeps its
  status when the queue moves up (`rtl/tme_top_returns.sv:233`), passed every run until 8f817d5, as
  did the same fault on the unit and set fields (lines 234 and 235, tried by hand),
  after release 1.5, added the ecc run's flush behind a full return queue, which fails with the
  fault applied by hand and passes on the RTL (runs/mutants-6.rst). Both bench changes came after
  release 1.5 and are not part of its sign-off. A whole run on e558ba9 without the release bars
  gave SIGNOFF PASS at every level, the top's draw at 28 of 30 and 20 of 20 (runs/signoff-13.rst).
  The second draws (`--seed 2`) were not run on releases 1.3, 1.4 or 1.5, nor after them. On
  release 1.2's RTL with the same bank bench and the top bench without the later count cases they
  caught top 28 of 30 and 18 of 20, where one survivor (`rtl/tme_bank_queue.sv:198`, a key
  signature bit of one insert-queue slot) is open and three are argued unreachable, and bank 29 of
  30 and 18 of 20, where one survivor (`rtl/tme_bank_rmw.sv:489`) is open until doc/bank.rst says
  whether a scrub access let through ends the lookup holds, and two are argued unreachable.
- **CNT_ECC_CORR.** Two cases are left to the scrubber and can go uncounted, as doc/interface.rst
  (ECC counters) states: a bank correction found while its bank's four write-backs wait, none of
  them for its word, and a wildcard correction found while both of the table's buffered words wait
  for their write-backs, neither of them its own. Either is counted once the scrubber or a later
  lookup corrects the word, and not at all if the entry is consumed first.
- **Wildcard lookup holds cost header cycles.** While a write of the wildcard table waits for
  its SRAM, the table's holds take one header cycle in four, so where headers rotate over six or
  more occupied wildcard sets while wildcard postings arrive every fourth cycle, one match a cycle
  is missed: 120 headers and 40 postings in 160 cycles (750 headers per 1000 cycles; top bench,
  burst run, `wildcard_rotation`). The table's holds fall in the banks' hold cycles only because
  the banks leave reset a fixed two cycles after the table (a probe, runs/faults-4.rst). The
  bench measures rotations over 2, 3, 5, 6, 8 and 12 sets; others are not measured. The wildcard
  unit bench (tb/unit) does not follow the hold.
- **Top bench, count_wildcard_waiting alone with no error over three sets**
  (`+test=count_wildcard_waiting +waiting_errors=0 +waiting_sets=3`) fails in the four-state
  simulator on releases 1.3, 1.4 and 1.5 alike (6 errors): the scrubber reads an SRAM word that no earlier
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
- **Top hold at the header CRC register.** The top's layout times its port budgets 50 ps (setup)
  and 30 ps (hold) harder than specified, set from the two shifts of the reference register seen
  between the top's own timing and flat timing on release 1.2's first tops (runs/closure-2.rst).
  On top-route-22 the flow ends at -7.5 ps setup and -32.2 ps hold against the harder budgets on
  input paths from `hdr_data` into the header CRC register, whose CRC terms give some inputs long
  paths and others short ones, so that no hold repair at the register kept setup. The sign-off
  command gives the hold path `hdr_data[40]` to `hdr_stage_crc[0]` +0.66 ps at FF, with the
  10 ps hold uncertainty counted (runs/signoff-12.rst); flat timing gives at least +10.0 ps. No
  repair that delays only that input's branch was tried. The flow's own shift-mode figures read
  the shift constraints over the func ones and keep scan_en at 0; the shift mode's figures are
  those of sign-off and flat timing.
- The top's register trees aim at a leaf slew of 33 ps (from top-route-17) and take a skew limit
  of 53 ps (from top-route-19), each set from one observation of the tree builder on one
  placement, and each SRAM clock pin of the top gets a BUFx12f (from top-route-21). The insertion
  delay of top-route-22 leaves 19.0 ps to its limit.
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
  - The insertion delay leaves 19.0 ps to its 600 ps limit, since the clock gates add a stage to
    every gated branch. The skew of 49.9 ps uses mid arrivals; with the 5% derates the spread is
    122.0 ps slow (doc/integration.rst).
  - The static drop budget of 3% is spent inside the block, 1.35% at the top with each
    partition one node and up to 0.18% inside a partition, so little is left to the chip's grid.
  - Code that repeats: the `result` proc of four check scripts in scripts/,
    flow/eco_procs.tcl beside flow/eco.tcl (release 1.1's ECO), the code's column order in
    the bank bench beside the bank unit bench, and the wildcard table's hold count
    (rtl/tme_wildcard.sv) beside the bank's (rtl/tme_bank_rmw.sv), in two levels.
  - The top bench's twelve runs took 83 s in all in the sign-off command's simulator on 4bbfdc1
    and on 0a2babe, and 74 s on 8f817d5 (`--only bench`), the counts run alone the most since its wildcard cases wait for the scrubber,
    and the bank's took 25 s of simulation (signoff-12); the command notes that more than 40 s makes gate-level simulation and mutant runs
    slow, and sets no bar on it. Several bench cases rest on the design's timing as built
    (runs/mutants-5.rst, runs/mutants-6.rst, runs/faults-2.rst, runs/faults-3.rst, runs/faults-4.rst).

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
