# Greeneye-TME

Greeneye-TME is the receive tag-matching engine of a 400 Gb/s HPC NIC. The host posts receives on a
256-bit port, each with a 72-bit key, two wildcard bits and a buffer descriptor. Every arriving
message header consumes the oldest posted receive that matches it, and the engine writes the
payload into that buffer and reports a completion. Headers that find nothing leave as unexpected
notifications, with their payload in a ring in host memory. The design is built in ASAP7 at
1.0 GHz in two levels: four mirrored match banks (`tme_bank`) and a delivery partition
(`tme_delivery`) under the top level (`tme_top`), which holds the wildcard table, the final
select and the APB registers. It has 31 SRAM macros.

![Placed top level, placement density](doc/images/tme_top_placed.png)

## Targets and results

Figures come from the runs named, on the commit given (runs/ has each run's record). Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty unless a fast figure
is given; figures that involve the SRAMs rest on their typical-only models and are estimates.
Nothing here is signed off: see Status.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Match rate (workload run) | 1000 per 1000 cycles | 1000 | bench workload, signoff-1 (top), 8f89f89 |
| Payload flit rate | 1000 per 1000 cycles | 1000 | bench workload, signoff-1 (top), 8f89f89 |
| Posting rate | 250 per 1000 cycles | 250 | bench workload, signoff-1 (top), 8f89f89 |
| Posting rate while headers alternate over two occupied bank sets | 250 per 1000 cycles | 250 | bench burst, 8f89f89 |
| Header accept to verdict at the delivery partition | 12 cycles | 11 | bench latency, signoff-1 (top), 8f89f89 |
| Placement, slow corner, ideal clocks | -50 ps | bank +33.9, delivery -28.1, top -95.9 | bank-place-10, delivery-place-8 (2c40247), top-place-13 (5357aa4) |
| Bank, routed setup / hold, slow and fast | 0 ps | +39.1, +153.4 / +27.3, +10.0 | bank-route-6, d844d88 |
| Delivery, routed setup / hold, slow and fast | 0 ps | +26.6, +141.6 / +30.6, +11.2; sign-off slack passes | delivery-route-5, 4a82e65; signoff-1 |
| Top, routed setup / hold with partition views | 0 ps | +23.6, +225.5 / +29.8, +10.3; sign-off slack passes | top-route-7, 8f89f89; signoff-1 |
| Flat timing across both levels, setup / hold | 0 ps | +11.3, +210.6 / +28.6, +10.0; every partition boundary at least +54.8 ps hold fast | top-route-7 with bank-route-6 and delivery-route-5 |
| H-tree tap arrivals | within 20 ps | 10.8 slow, 8.3 fast | top-route-7 |
| Insertion delay | 600 ps | 519.1 slow (latest late arrival) | top-route-7, flat timing |
| Skew over all registers of both levels | 100 ps | 37.4 slow, 30.3 fast (mean arrivals); 102.4 earliest early to latest late with 5% derates | top-route-7, flat timing |
| Hold buffers | under 10% of cell area | bank 0.73%, delivery 1.69%, top 0.99% | bank-route-6, delivery-route-5, top-route-7 |
| SLVT cells | at most 25% | bank 3.3%, delivery 2.2%, top 8.8% | bank-route-6, delivery-route-5, top-route-7 |
| Utilization | 54% | bank 54.5%, delivery 54.8% | bank-route-6, delivery-route-5 |
| Top channels | at most 12 um | 11.69 to 11.90 um, south strip 11.71 um | top-route-3 (scripts/check_channels.tcl) |
| Mutants caught (top draw, control draw) | 26 of 30, 14 of 20 | 28, 18 | mutants-2 |
| Cells at synthesis | planned 22,000 / 20,000 / 12,000 | bank 51,499, delivery 43,975, top own logic 53,369 | signoff-1, delivery-route-5, top-route-6 |
| Outline | about 3:2 | 562.9 x 371.5 um, 209,127 um2 (1.52) | top-route-7 |

## Status

Not signed off. No level has yet had a whole sign-off run with SIGNOFF PASS; runs/signoff-1.rst
gives each level's whole run and what it failed, and `signoff/pending` lists the misses that
stand.

- RTL freeze is declared at commit 5357aa4 (runs/rtl-freeze.rst lists the last changes and their
  reasons). From here on an RTL change needs a reason from a report, a review finding or a
  failing test.
- The bank's whole run on bank-route-5 passed 25 checks and failed port buffers (three inputs that
  a repair had joined to logic, mended in the ECO round since), its own mutant draw (18 of 30,
  now 28 of 30 with its unit bench counted) and the record, which needs a `--record` run. Its
  whole run has not been repeated.
- The delivery partition's whole run on delivery-route-5 passed 24 checks, setup included, and
  failed its mutant draw by one (25 of 30) and the record; its unit bench now counts too, and a
  second whole run with `--record` was still running at the last commit.
- The top's whole run on top-route-7 had passed timing in both modes, the constraint audit,
  gate-level simulation, crossings, coverage and power, and failed structure (the reserved
  outputs, now allowed) and LVS (the GDS stream left the mirrored banks off their places, now
  mended); neither fix has been through the command. It also failed static drop (VSS 14.6% on
  the south strip, VDD 2.57% at the delivery partition, against 2%), which is listed. Its own
  logic (53,203 cells against 36,000) is listed as open.
- The top's placement misses the -50 ps bar (-95.9 ps) on the raw-reset ready gates and the
  delivery partition's host-write outputs, which move by about 100 ps between placements.
- The two protocol models find no error. A posting that crosses an unexpected header still in
  flight, and aged or ECC returns, can leave the host with a posting older than stored ones:
  these are open cases of the specification (doc/design_review.rst).
- Known weaknesses: the bank's two-set buffer invariant is no longer checked (the unit bench may
  not read signals inside the bank); several mutant cases aim at one set or bit that the draw
  hit; the top's placement slack varies by about 100 ps between runs.

## Documents

The specification, with its floorplan and clocking, is `doc/specification.rst`. What is seen at
the ports and registers is in `doc/interface.rst`, the integration notes in
`doc/integration.rst`, and the review findings with their covering tests in
`doc/design_review.rst`. `runs/runs.csv` is the run table, and `runs/*.rst` record the runs that
decided something.

## Build and test

The test command, which CI runs, is

    make ci

It checks the lock and runs the design and bench checks of every level, the flow of `tme_bank`
through detailed placement with its constraint, macro and supply checks and their planted
faults, equivalence of that netlist with the RTL, the early sign-off of every level and the
floorplan check with its planted fault. `make model` runs the two protocol models and their four
planted faults (outside CI). `make route-LEVEL` carries a level to GDS, `make project-checks`
runs the project's own checks (scan shift, four-state outputs, hold cells, SLVT, channels,
latency, every bench run four-state), `make flat-timing check-clock-targets` runs flat timing at
both corners and checks the clock targets on it, `make signoff` rebuilds every level to GDS,
writes the hand-off views, runs the sign-off command on each level and then the project's own
checks with the cases that each must fail on, and `make views` builds the hand-off views (GDS,
LEF, Liberty of each corner, netlist, SPEF, DEF and constraints of every level). `make signoff`
has not yet been run whole from a clean checkout; its steps have each been run on their own.

The project needs these installed tools: the sign-off command `signoff`, which is the project's
sign-off; the synthesis, layout, simulation and equivalence tools, whose versions and steps are in
`tools/README.rst` (every command line that names them is in `tools/`); OpenROAD, Yosys,
Verilator and KLayout; and the ASAP7 platform of OpenROAD-flow-scripts. The protocol models need
the Debian package `rumur`.
