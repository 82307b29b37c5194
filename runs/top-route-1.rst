top-route-1: the top's H-tree, routing and flat timing
=======================================================

top-place-9 places the top netlist synthesized from the current RTL (54,414 cells, 13,861
registers, the APB registers and their chain included) on the outline of top-place-8, with
the routed bank's views (bank-route-1) and the placed delivery partition's. top-route-1 takes
it through ``flow/htree.tcl`` and the routing stages with the routed views of bank-route-1 and
delivery-route-1, and streams its GDS with both partitions' GDS merged.

``htree.tcl`` finds the five partitions' clock pins, places twelve buffers and wires them by
script, and runs the tree builder only on the sixth leaf's net (the top's own registers) and on
the APB clock. The H is mirrored about the banks' taps (x 272.59, y 191.89 um): the centre
buffer stands 5.5 um into the top region above the delivery partition, the west and east
branch buffers in the channels beside the centre column, and each bank leaf 3 um from its tap.
The delivery tap lies under the centre, so its branch runs 68.6 um north to its branch buffer
and back, which matches a bank branch's 139.9 um of wire and its two buffers; the sixth leaf
mirrors the delivery leaf about that branch buffer. Two pad buffers behind the sixth leaf bring
the top's registers to the mean tap arrival plus the partitions' 260 ps. The nets above the
leaves carry a rule of double width and spacing and route on M6 and M7.

.. list-table:: Tap arrivals, mean of early and late (ps)
   :header-rows: 1

   * - Tap
     - Slow, placement
     - Slow, extracted
     - Fast, extracted
   * - u_bank0/clk
     - 170.6
     - 190.6
     - 122.9
   * - u_bank1/clk
     - 170.6
     - 188.0
     - 120.3
   * - u_bank2/clk
     - 170.2
     - 192.0
     - 125.4
   * - u_bank3/clk
     - 170.2
     - 190.0
     - 123.5
   * - u_delivery/clk
     - 172.0
     - 178.4
     - 112.7
   * - sixth leaf (htree_top/Y)
     - 171.2
     - 175.6
     - 110.5
   * - Spread
     - 1.8
     - 16.4
     - 14.9

The taps stay within the specification's 20 ps at both corners, but on extracted wires the
bank taps arrive 10 to 16 ps after the delivery tap, against 1.8 ps by estimate. The bank
branches' routed nets are longer than placed (144 and 163 um against 139 um for the delivery
branch), and each bank leaf drives its bank's root buffer (2.5 fF) where the delivery leaf
drives a pad buffer: the bank leaves take 34 ps, the delivery leaf 30 ps. The partitions'
clock pins now always load one pad buffer (``cts.tcl``), which removes the second cause in the
next runs.

The route left no overflow and no marker (508 s). The ECO round mended 113 cells and routed
233 nets again.

.. list-table:: Final and flat timing (ps)
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Top alone, setup WNS (partitions by their views)
     - +27.6
     - +210.8
   * - Top alone, hold WNS
     - +26.0
     - +9.9
   * - Flat, setup WNS
     - +13.3
     - +211.5
   * - Flat, hold WNS
     - +26.0
     - +9.9
   * - Flat, worst hold into or out of a partition
     - +135.4
     - +48.2
   * - Register and memory arrivals, both levels
     - 426.3 to 482.8
     - 257.0 to 305.1
   * - Latest late arrival (insertion)
     - 516.5
     - 325.5
   * - Earliest early to latest late, with derates
     - 120.6
     - 86.1

Flat timing is ``scripts/flat_timing.tcl`` on the final netlists of top-route-1, bank-route-1
and delivery-route-1 with each instance's SPEF, one session a corner. Setup TNS is 0 at both
corners. ``scripts/check_clock_targets.tcl`` passes on these reports (hold cells 1.16%, 1.74%
and 0.93% of the levels' cell area, taps 16.4 and 14.9 ps, insertion 516.5 and 325.5 ps,
register spread 56.5 and 48.1 ps); with limits of 1%, 10 ps, 500 ps and 50 ps it fails six of
its ten checks, as it should. The latest arrivals are the wildcard memories' clock pins, which
this run still joined to a register leaf; ``htree.tcl`` now gives each a leaf of its own, as in
bank-route-2. Counted with the derates, the earliest early and the latest late arrival lie 120.6
ps apart at the slow corner, over the specification's 100 ps; the spread of the arrivals
themselves is 56.5 ps.

Not checked in this run: sign-off, the shift mode, DRC and LVS of the merged GDS, and the
partitions' own figures inside the top's views. The bank netlist is the one of 04:22, before
its re-pipelining.
