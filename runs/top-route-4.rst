top-route-4: a smaller buffer on the delivery branch
=====================================================

In top-route-1 to -3 the bank taps came 12 to 16 ps after the delivery tap on extracted wires,
against 1 to 3 ps by the placement estimates. top-route-4 repeats top-route-3 from its
placement with ``BUFx6f_ASAP7_75t_L`` in place of ``BUFx12f_ASAP7_75t_L`` for the delivery
branch buffer, which also drives the sixth leaf. By estimate the delivery tap then came 14.5 ps
(slow) and 4.6 ps (fast) after the banks.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-3
     - top-route-4
   * - Tap spread, slow / fast (ps)
     - 16.1 / 12.3
     - 7.3 / 11.6
   * - Delivery tap, slow / fast (ps)
     - 178.0 / 111.8
     - 189.5 / 115.2
   * - Latest late arrival, slow (ps)
     - 509.9
     - 522.2
   * - Register arrivals across both levels, slow (ps)
     - 446.6 to 477.4 (30.8)
     - 454.0 to 489.2 (35.2)
   * - Earliest early to latest late, with derates, slow (ps)
     - 95.5
     - 100.9
   * - Top alone, setup WNS slow / fast (ps)
     - +39.5 / +235.2
     - +10.9 / +212.0
   * - Flat, setup WNS slow / fast (ps)
     - +37.8 / +221.3
     - +12.2 / +224.9
   * - Flat, hold WNS slow / fast (ps)
     - +26.9 / +8.8
     - +26.9 / +8.6
   * - Flat, worst hold into or out of a partition, fast (ps)
     - +58.0
     - +57.4

The smaller buffer evened the taps at the slow corner, but at the fast corner, where wire counts
for less against cell delay, the spread stayed at 11.6 ps, and the delivery partition's
registers, behind the later tap, became the latest of the design. The derated spread then
reached 100.9 ps, over the specification's 100 ps on that reading. The setup margin also fell
by 27 ps, on paths that the tree does not touch (the routing of the top differs from run to
run). Global routing left no overflow, the route and the ECO round left no marker, and
``scripts/check_clock_targets.tcl`` passes on the mean arrivals.

The settings keep one master on every branch, so top-route-3 is the layout that the scripts
build. A balance that holds at both corners needs matched wire rather than a weaker cell: the
bank arms detour in the 11.7 um channels, and a channel with room for the tree's M7 wire, or
the arms on tracks reserved for them, would be the next try.
