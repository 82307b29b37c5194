top-route-3: the top on bank-route-5 and delivery-route-4, with channels under 12 um
=====================================================================================

top-route-3 builds the top from the RTL as it stood at 06:58 (53,400 cells, 13,708 registers)
on the views of bank-route-5 and delivery-route-4. ``scripts/check_channels.tcl`` had measured
the channels of top-route-2 at 12.02 to 12.19 um: the die's rounding to whole sites went into
the east channel, and the macros' shift onto the tracks added 0.02 um. The settings now aim the
channels and the south strip at 11.7 um and centre the delivery partition between the bank
columns; the check passes with channels of 11.69 to 11.90 um and a strip of 11.71 um. The die is
562.896 x 371.520 um (aspect 1.52).

Placement reached -115.4 ps at the slow corner with ideal clocks, the tree and its repair
+13.7 ps, global routing +28.9 ps with no overflow. The detailed route closed in 191 s with no
marker, and the ECO round mended 89 cells and routed 177 nets again.

.. list-table:: Tap arrivals on extracted wires, mean of early and late (ps)
   :header-rows: 1

   * - Tap
     - Slow
     - Fast
   * - u_bank0/clk
     - 191.5
     - 122.5
   * - u_bank1/clk
     - 190.2
     - 121.2
   * - u_bank2/clk
     - 193.7
     - 123.9
   * - u_bank3/clk
     - 190.0
     - 120.2
   * - u_delivery/clk
     - 178.0
     - 111.8
   * - sixth leaf (htree_top/Y)
     - 177.6
     - 111.6
   * - Spread
     - 16.1
     - 12.3

Routed wire of the tree, in um: root 84.8, trunk 84.5, centre 247.0 (three loads), west branch
123.0, east branch 129.2, delivery branch 145.2, each partition leaf 2.7 to 3.4. The bank taps
arrive 12 to 16 ps after the delivery tap at the slow corner, as in top-route-1 and -2.

.. list-table:: Final and flat timing (ps)
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Top alone, setup WNS (partitions by their views)
     - +39.5
     - +235.2
   * - Top alone, hold WNS
     - +26.9
     - +8.8
   * - Flat, setup WNS
     - +37.8
     - +221.3
   * - Flat, hold WNS
     - +26.9
     - +8.8
   * - Flat, worst hold into or out of a partition
     - +140.5 (into u_bank3)
     - +58.0 (into u_bank3)
   * - Register and memory arrivals, both levels
     - 446.6 to 477.4
     - 269.9 to 299.3
   * - Latest late arrival (insertion)
     - 509.9
     - 318.8
   * - Earliest early to latest late, with derates
     - 95.5
     - 67.3

Flat timing reads the final netlists and SPEF of top-route-3, bank-route-5 (each of the four
bank instances) and delivery-route-4, with the top's functional constraints and their 5%
derates, one corner a session. Setup TNS is 0 at both corners. Every path into or out of each
partition meets hold by 58.0 ps or more at the fast corner; the worst hold in the design is
+8.8 ps, on a scan input of the top's own select logic.

``scripts/check_clock_targets.tcl`` passes: hold cells 0.73%, 2.06% and 1.12% of the levels' cell
area, taps within 16.1 and 12.3 ps, insertion 509.9 and 318.8 ps, register arrivals 30.8 and
29.4 ps apart; counted with the derates the spread is 95.5 ps at the slow corner, under 100 ps
now as well. The GDS (422 MB) merges both partitions' GDS.

Not checked in this run: sign-off, the shift mode, DRC and LVS of the merged GDS. The bank RTL
changed again at 06:54 (its lookup); synthesized again, it gave the same netlist byte for byte,
so bank-route-5 stands.
