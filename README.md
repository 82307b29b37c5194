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
| Placement, slow corner, ideal clocks | -50 ps | bank +33.9, delivery -28.1, top +45.9 | bank-place-10, delivery-place-8 (2c40247), top-place-16 (0eca622) |
| Bank, routed setup / hold, slow and fast | 0 ps | +39.1, +153.4 / +27.3, +10.0; sign-off slack +48.3 / +9.8 | bank-route-6, d844d88; signoff-3 |
| Delivery, routed setup / hold, slow and fast | 0 ps | +26.6, +141.6 / +30.6, +11.2; sign-off slack +29.8 / +11.2 | delivery-route-5, 4a82e65; signoff-3 |
| Top, routed setup / hold with partition views | 0 ps | +0.4, +214.6 / +20.2, +10.4; sign-off slack +30.1 at SS / +10.3 at FF | top-route-10, 0eca622; signoff-3 |
| Flat timing across both levels, setup / hold | 0 ps | +5.1, +206.8 / +27.0, +10.0; every partition boundary at least +50.4 ps hold fast | top-route-10 with bank-route-6 and delivery-route-5 (make flat-timing) |
| H-tree tap arrivals | within 20 ps | 6.8 slow, 5.2 fast | top-route-10 |
| Insertion delay | 600 ps | 522.3 slow, 326.8 fast (latest late arrival) | top-route-10, flat timing |
| Skew over all registers of both levels | 100 ps | 46.5 slow, 33.2 fast (spread of register arrivals) | top-route-10, flat timing |
| Hold buffers | under 10% of cell area | bank 0.84%, delivery 2.33%, top 1.45% (every delay cell counted; hold repair's own buffers 0.73%, 1.69%, 1.04%) | bank-route-6, delivery-route-5, top-route-10 (`make project-checks`, signoff-3) |
| SLVT cells | at most 25% | bank 3.3%, delivery 2.2%, top 11.2% | bank-route-6, delivery-route-5, top-route-10 |
| Static drop | 1% in a partition, 2% in the top | bank 0.25% / 0.20%, delivery 0.14% / 0.15%, top 1.25% VDD / 1.47% VSS | signoff-3 |
| Utilization | 54% | bank 54.5%, delivery 54.8% | bank-route-6, delivery-route-5 |
| Top channels | at most 12 um | 11.69 to 11.90 um, south strip 11.71 um | top-route-3 (scripts/check_channels.tcl) |
| Mutants caught (draw, control draw) | 85% / 70% at each level (top: 26 of 30, 14 of 20) | top 28, 18; bank 29, 19; delivery 29, 20 | signoff-3 |
| Cells at synthesis | planned 22,000 / 20,000 / 12,000 | bank 51,499, delivery 43,975, top own logic 53,369 | signoff-1, delivery-route-5, top-route-6 |
| Outline | about 3:2 | 562.9 x 371.5 um, 209,127 um2 (1.52) | top-route-7 |

## Status

Every level is routed to GDS and has a complete sign-off report (runs/signoff-3.rst, on the
databases bank-route-6, delivery-route-5 and top-route-10, rebuilt from an empty build folder on
commit bf3c538 with the same figures). Each run compared the locked limits and wrote its figures
to `runs/signoff.csv`.

- `tme_bank`: SIGNOFF PASS, 27 checks passed.
- `tme_delivery`: SIGNOFF PASS, 27 checks passed.
- `tme_top`: SIGNOFF OPEN, 28 checks passed, among them both modes' timing at every corner, LVS,
  DRC on 434 of 2166 windows, static drop, routing, mutants and the levels check, which reads
  both partitions' PASS runs. The one miss is the size of the top's own logic (53,203 cells
  against 36,000), listed in `signoff/pending`. The design is therefore not signed off.

- RTL freeze is declared at commit 5357aa4 (runs/rtl-freeze.rst lists the last changes and their
  reasons). From here on an RTL change needs a reason from a report, a review finding or a
  failing test. No RTL has changed since.
- The top's routed setup slack at the slow corner is only +0.4 ps in the flow's own extraction
  (top-route-10); the sign-off command reads +30.1 ps and flat timing +5.1 ps.
- Flat timing on top-route-10 (`make flat-timing check-clock-targets`) meets every clock target,
  and the tightened case fails as it must. Setup is +5.1 ps slow, hold +10.0 ps fast, and every
  partition boundary has at least +50.4 ps of hold at the fast corner.
- `make signoff` ran whole once from a clean checkout (commit 92a6e3e, 2 h 20 min): every level
  rebuilt with the same figures, the same three verdicts with each run's figures matching
  `runs/signoff.csv`, and every own check and case passing (runs/signoff-3.rst).
- The top's whole run needs nearly all of the machine's 48 GB (45.2 GB in use at its peak with
  eight jobs, 47.6 GB with ten), so no other sign-off run can go beside it; the two partitions'
  runs fit side by side (23 GB).
- The two protocol models find no error. A posting that crosses an unexpected header still in
  flight, and aged or ECC returns, can leave the host with a posting older than stored ones.
  These are open cases of the specification (doc/design_review.rst).
- Known weaknesses:
  - The bank's two-set buffer invariant is no longer checked, because the unit bench may not
    read signals inside the bank.
  - Several mutant cases aim at the one set or bit that the draw hit.
  - At a release only a level's own bench counts for its mutants. The partitions are tested
    through the top's bench, which alone catches 63.3% of the bank draw and 83.3% to 86.7% of the
    delivery draw, against 85%.
  - The delivery partition's mutant 14 (an unreachable clamp) counted as a survivor in one whole
    run and was proved equivalent in another on the same RTL, because the command's proof
    finishes only some of the time.
  - The top's placement slack moved by up to 150 ps between placements of one RTL.
  - In the top's static drop analysis each partition is one node, so its figure there depends
    on where that node falls against the straps.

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
writes the hand-off views, runs the sign-off command on the two partitions side by side and then
on the top alone, and then the project's own checks with the cases that each must fail on,
and `make views` builds the hand-off views (GDS, LEF, Liberty of each corner, netlist, SPEF,
DEF and constraints of every level). `make signoff` ran whole from a clean checkout in
2 h 20 min (runs/signoff-3.rst).

The project needs these installed tools: the sign-off command `signoff`, which is the project's
sign-off; the synthesis, layout, simulation and equivalence tools, whose versions and steps are in
`tools/README.rst` (every command line that names them is in `tools/`); OpenROAD, Yosys,
Verilator and KLayout; and the ASAP7 platform of OpenROAD-flow-scripts. The protocol models need
the Debian package `rumur`.
