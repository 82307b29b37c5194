top-route-8 to top-route-10: the top's power grid mended, and setup repaired at placement
========================================================================================

Each run is ``make route-tme_top`` at eight threads from the floorplan, on the frozen RTL and the
views of bank-route-6 and delivery-route-5, and took 15 to 16 minutes.

Why
---

The top's whole sign-off run on top-route-7 (signoff-1) failed static drop: 14.6% on VSS and
2.57% on VDD, against 2%. Two causes were read from the command's voltage files:

- The VSS rail of the bottom row reached the straps only at its two ends. Its M4 to M5 vias
  stood at x below 18.7 um and above 542.9 um alone, since the south pins on M5 keep the M5
  straps off the edge row. The drop rose steadily from both ends to 103 mV at x = 166 um, all
  along y = 0. The north edge has the same gap over its pins, from 266.4 to 295.2 um, where the
  drop was 1.3 mV.
- Each partition is one node of the top's network. In trial analyses of the top-route-7
  database, the VDD drop at ``u_delivery`` fell from 18.0 to 11.0 mV when M5's resistance was
  halved. It fell only to 17.3 mV with M8 and M9 halved, and to 16.3 mV with the vias between
  M5 and M8 halved. The current therefore runs along the partitions' 0.12 um M5 supply pins
  between the M8 crossings.

Changes
-------

- The power stage now finds each edge rail stretch that has no rail-to-strap via over more than
  two strap pitches. A hard placement blockage covers the row beside it, between its taps
  (``reports/unfed_rails.txt``). It blocks the bottom row from 18.7 to 542.9 um and the top row
  from 266.4 to 295.2 um. The partitions have no such stretch, and their databases are byte for
  byte as before.
- The top's M8 and M9 straps run at a 4.32 um pitch in place of 8.64. This doubles the via
  stacks on every partition pin.
- top-route-8 also set a longest wire of 120 um for the placement's design repair, for the
  long port paths. Placement got worse (below), so the setting was taken out again.
- top-route-10 repairs setup at the top's placement, after design repair (``resize.tcl``, set
  by ``repair_placed_setup`` in the top's settings). Before that, the first setup repair came
  only after the tree, too late to choose the drivers of the wires that cross the die.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-7
     - top-route-8
     - top-route-9
     - top-route-10
   * - Placement setup WNS (ps), ideal clocks
     - -95.9
     - -238.8
     - -243.5
     - +45.9
   * - Routed setup WNS, slow / fast (ps)
     - +23.6 / +225.5
     - +5.9 / +214.7
     - +26.1 / +200.7
     - +0.4 / +214.6
   * - Routed hold WNS, slow / fast (ps)
     - +29.8 / +10.3
     - +29.0 / +10.0
     - +30.0 / +10.3
     - +20.2 / +10.4
   * - Tap spread, slow / fast (ps)
     - 10.8 / 8.3
     - 6.5 / 4.7
     - 10.6 / 8.4
     - 6.8 / 5.2
   * - Router markers after the ECO round
     - 0
     - 0
     - 0
     - 0
   * - Hold cells (share of cell area), SLVT share
     - 0.99%, 8.8%
     - 1.02%, 10.9%
     - 1.06%, 11.0%
     - 1.04%, 11.2%

With the grid alone (top-route-9), placement read -243.5 ps on ``hwr_addr[34]``. The path goes
from the delivery partition's output through a string of BUFx3 repair buffers, each driving
22 to 29 fF of wire. top-route-7 had read -95.9 ps on the same RTL. The longest-wire setting
of top-route-8 made no difference there (-238.8 ps). At top-route-10, placement setup repair
took the worst placed path from -186.6 ps to +51.8 ps before detailed placement, and the placed
top reads +45.9 ps with no failing endpoint. That meets the placement bar of -50 ps, at 6.0%
SLVT after placement. After routing, top-route-10 keeps only 0.4 ps of setup slack at the slow
corner.

The command's static drop check (``signoff run signoff/tme_top.toml --only ir``) on
top-route-8 read 1.08% on VDD and 1.22% on VSS, over 130 M9 pin shapes each. The grid of
top-route-9 and top-route-10 is the same as top-route-8's. In that run each partition is a
single node at its centre. Its figure depends on where that node falls against the M9 straps:
``u_delivery`` reads no drop at all, because its node lies on a source strap, and the banks
read 7.1 to 8.5 mV. This is a limit of the top-level analysis, not a measurement inside the
partitions. Each partition's own run judges its own drop.

top-route-10 is the database of the top's whole sign-off run in signoff-2.

Flat timing on top-route-10
---------------------------

``make flat-timing check-clock-targets check-clock-target-cases`` on top-route-10, bank-route-6
and delivery-route-5 took 1.6 min at eight threads. At the slow corner setup is +5.1 ps and
hold +27.0 ps; at the fast corner setup is +206.8 ps and hold +10.0 ps. The least hold on a
partition boundary is +50.4 ps at the fast corner, into ``u_delivery``. Register arrivals span
442.5 to 489.0 ps at the slow corner (46.5 ps) and 272.8 to 306.0 ps at the fast corner
(33.2 ps). The latest late arrival is 522.3 ps. Every clock target passes, and the tightened
case (tests/cases/clock_limits_tight.txt) fails as it must.
