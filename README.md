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
| Match rate (workload run) | 1000 per 1000 cycles | 1000 | bench workload in `make ci`, 9bbba38 |
| Payload flit rate | 1000 per 1000 cycles | 1000 | bench workload in `make ci`, 9bbba38 |
| Posting rate | 250 per 1000 cycles | 250 | bench workload in `make ci`, 9bbba38 |
| Posting rate while headers alternate over two occupied bank sets | 250 per 1000 cycles | 250 | bench burst, a7a58cc |
| Header accept to verdict at the delivery partition | 12 cycles | 11 | bench latency in `make ci`, 9bbba38 |
| Bank, routed setup / hold, slow and fast | 0 ps | +39.1, +159.3 / +27.3, +10.0 | bank-route-5, a7a58cc |
| Delivery, routed setup / hold, slow and fast | 0 ps | +1.0, +118.4 / +34.0, +11.0 (sign-off reads -4.9 ps setup) | delivery-route-3, 3842ac1 |
| Top, routed setup / hold with partition views | 0 ps | +0.9, +232.7 / +29.2, +10.5 | top-route-5, 87cdbbd |
| Flat timing across both levels, setup / hold | 0 ps | +37.8, +221.3 / +26.9, +8.8; hold on every partition boundary at least +58.0 ps fast | top-route-3, RTL of a7a58cc |
| H-tree tap arrivals | within 20 ps | 16.9 slow, 12.5 fast | top-route-5, 87cdbbd |
| Insertion delay | 600 ps | 509.9 slow | top-route-3 |
| Skew over all registers of both levels | 100 ps | 30.8 (mean arrivals), 95.5 (earliest early to latest late, derated) | top-route-3 |
| Hold buffers | under 10% of cell area | bank 0.73%, delivery 2.06%, top 0.96% | bank-route-5, delivery-route-3, top-route-5 |
| SLVT cells | at most 25% | bank 3.3%, delivery 3.7%, top 10.1% | bank-route-5, delivery-route-3, top-route-5 |
| Utilization | 54% | bank 54.5%, delivery 54.9% | bank-route-5, delivery-route-3 |
| Top channels | at most 12 um | 11.69 to 11.90 um, south strip 11.71 um | top-route-3 (scripts/check_channels.tcl) |
| Static IR drop in a partition | 1% | passes the sign-off bound | sign-off of bank-route-2 and delivery-route-3 |
| Cells at synthesis | planned 22,000 / 20,000 / 12,000 | bank 51,505, delivery 41,818, top own logic 53,217 | make synthesis, a7a58cc |
| Outline | about 3:2 | 562.9 x 371.5 um (1.52) | top-route-3, top-route-5 |

## Status

Not signed off. No level has been through a whole sign-off run with SIGNOFF PASS, and the
misses that are known stand in `signoff/pending`.

- The bank's routed database of bank-route-2 passed every timing, layout, DRC, LVS, power, IR,
  structure and crossing check of the sign-off command (18 checks; antenna not applicable to
  the kit). ASAP7 has no LVS deck, so LVS traced metal to the cells' pins, and the DRC deck ran
  on 69 of 342 windows.
- The delivery partition's whole sign-off run on delivery-route-3 (SIGNOFF FAIL, 20 checks
  passed) passed lock, design, bench, coverage, mutants, size, equivalence, rtl, crossings,
  placement, routing, grid, power, IR, DRC and LVS. It missed setup by 4.9 ps on 7 endpoints
  (listed; the flow's repair round is to keep more margin), listed reserved constant outputs
  that are now allowed with their reasons, failed gate-level simulation on an assertion in the
  bank's RTL that a random start state tripped before reset (the assertion has since moved into
  the bank's unit bench), and could not finish its constraint audit (sdc, exceptions, clocks,
  constrained) within 60 minutes on a loaded machine, so the configuration now doubles the
  time-outs. runs/signoff.csv has no recorded run yet.
- The top's sign-off has not been completed. A partial run on top-route-5 passed grid and
  placement, and showed reserved input bits and the delivery partition's tied-off outputs, which
  are now listed with their reasons; those tied-off outputs also have no timed path in the top's
  constraints (listed). Its own logic (53,217 cells) is over the 36,000 that its planned size
  allows, and the mutant draw at the top catches 21 of 30 and 13 of 20 against bars of 26 and 14
  (runs/mutants-1.rst): both are listed.
- The two protocol models find no error; the pipeline model found two faults that the RTL now
  avoids. A posting that crosses an unexpected header still in flight, and aged or ECC returns,
  can leave the host with a posting older than stored ones: these are open cases of the
  specification (doc/design_review.rst).
- The RTL is not frozen, and the hand-off views of `make views` have not been built.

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
latency), `make signoff` rebuilds every level and runs the sign-off command on each, and
`make views` builds the hand-off views.

The project needs these installed tools: the sign-off command `signoff`, which is the project's
sign-off; the synthesis, layout, simulation and equivalence tools, whose versions and steps are in
`tools/README.rst` (every command line that names them is in `tools/`); OpenROAD, Yosys,
Verilator and KLayout; and the ASAP7 platform of OpenROAD-flow-scripts. The protocol models need
the Debian package `rumur`.
