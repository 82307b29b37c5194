top-route-2: the top on the re-pipelined bank, and flat timing
===============================================================

top-route-2 builds the top from the RTL of 05:42 (synthesized in the layout's build folder:
53,274 cells, 13,707 registers) on the views of bank-route-4 and delivery-route-2. The bank is
1.3 um narrower, so the die is 542.592 x 372.060 um. A first try (top-place-10) placed the top
on the views of the placed bank of bank-route-3; bank-route-4 moved some of the bank's port
pins (``req_commit_set[0]`` by 2.5 um), so the top was placed again (top-place-11) on the routed
views before its tree. Placement reached -155.5 ps at the slow corner with ideal clocks.

``htree.tcl`` placed the twelve buffers as in top-route-1. One pad buffer behind the sixth leaf
brought the top's registers to 470.7 ps against a target of 476.2 ps (mean tap arrival plus
the partitions' 293 ps); after the repairs they stand at 454.1 ps (slow), against 464 to 483 ps
for the partitions' registers. Global routing left no overflow, the detailed route no marker
(575 s), and the ECO round mended 123 cells and routed 241 nets again.

.. list-table:: Tap arrivals on extracted wires, mean of early and late (ps)
   :header-rows: 1

   * - Tap
     - Slow
     - Fast
   * - u_bank0/clk
     - 188.8
     - 120.4
   * - u_bank1/clk
     - 189.6
     - 121.3
   * - u_bank2/clk
     - 186.4
     - 119.6
   * - u_bank3/clk
     - 184.8
     - 117.9
   * - u_delivery/clk
     - 177.8
     - 112.2
   * - sixth leaf (htree_top/Y)
     - 175.9
     - 110.7
   * - Spread
     - 13.7
     - 10.6

With the same cell at every partition's clock pin the spread fell from 16.4 and 14.9 ps
(top-route-1) to 13.7 and 10.6 ps. The bank taps still come 7 to 14 ps after the delivery tap:
the routed branch nets are 121.4 um (west) and 151.8 um (east) against 145.3 um for the
delivery branch, but the bank branches also carry 87 um of the centre net each, against 68 um
to the delivery branch buffer, and their channel arms detour around the other nets on M7.

.. list-table:: Final and flat timing (ps)
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Top alone, setup WNS (partitions by their views)
     - +10.3
     - +209.0
   * - Top alone, hold WNS
     - +30.0
     - +10.7
   * - Flat, setup WNS
     - +18.1
     - +206.6
   * - Flat, hold WNS
     - +23.9
     - +8.5
   * - Flat, worst hold into or out of a partition
     - +124.7 (into u_bank1)
     - +48.5 (into u_delivery)
   * - Register and memory arrivals, both levels
     - 446.0 to 494.3
     - 269.0 to 309.0
   * - Latest late arrival (insertion)
     - 528.8
     - 330.3
   * - Earliest early to latest late, with derates
     - 114.3
     - 79.5

Flat timing reads the final netlists of top-route-2, bank-route-4 and delivery-route-2, each
partition instance's SPEF by ``read_spef -path``, the top's functional constraints and their 5%
derates, one corner a session. Setup TNS is 0 at both corners. The flat hold WNS at the fast
corner is the top's ``scan_out[22]`` port. Every path into or out of each of the five
partitions meets hold by 48.5 ps or more at the fast corner.

``scripts/check_clock_targets.tcl`` passes on these reports: hold cells 0.88%, 1.91% and 1.13%
of the levels' cell area, taps within 13.7 and 10.6 ps, insertion 528.8 and 330.3 ps, register
arrivals 48.3 and 40.0 ps apart. Counted with the derates, from the earliest early to the latest
late arrival, the registers lie 114.3 ps apart at the slow corner, over the specification's
100 ps; which reading the limit means is not settled here. The stage figures from the ECO on were taken with
setup checks off the scan enable (``free_scan_enable``), which before that reached the APB
registers as a core-to-APB path and set the top's stage WNS (-95.5 ps at global route).

Not checked in this run: sign-off, the shift mode, DRC and LVS of the merged GDS (426 MB), and
the top channels' widths against 12 um (scripts/check_channels.tcl measured 12.02 to 12.19 um on
this outline, so the settings now aim at 11.7 um).
