bank-route-4: the re-pipelined bank with a wider keep-out on the memories' pin side
====================================================================================

bank-route-4 repeats bank-route-3 (the bank RTL of 05:25) with ``pin_side_halo`` of 4 um: a
soft placement blockage 2 um wider than the keep-out on each memory's pin side, over its height
and keep-out. The rows' end caps and taps stand in that strip, so it is soft; a hard one failed
the placement check (DPL-0033, 1,362 end caps under a blockage).

The detailed route closed in 235 s with no marker, where bank-route-3 had left one after
1,243 s and its ECO could not close the memory corners. Placement lost time at the slow corner
(-56.6 ps against +7.4 ps in bank-route-3), and the tree and its repair won it back.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ps)
     - Setup WNS fast (ps)
     - Hold WNS slow (ps)
     - Hold WNS fast (ps)
     - Hold cells
   * - Placement (ideal clock)
     - -56.6
     - -
     - +15.3
     - -
     - -
   * - Clock tree and repair
     - +21.3
     - +146.4
     - +11.5
     - +10.0
     - 0.43%
   * - Global route, after repair
     - +18.5
     - +171.4
     - +17.9
     - +10.2
     - 0.84%
   * - Detailed route, extracted
     - +34.6
     - +134.6
     - +21.1
     - +9.4
     - 0.84%
   * - Final, extracted, functional mode
     - +34.6
     - +134.4
     - +23.9
     - +10.7
     - 0.88%

The tree needed two pad buffers at the clock pin to reach 305.4 ps against the target of 300 ps
by estimate; extracted, the registers arrive at 293.5 ps (slow) and 179.3 ps (fast), 1.3 and
1.9 ps after the delivery partition of delivery-route-2. The memories' clock pins arrive within
-0.1 to 13.1 ps of the registers' mean at the slow corner. The ECO round mended 71 cells and
routed 141 nets again. Setup TNS is 0 at both corners; utilization is 54.5% and the SLVT share
5.8%. The die is 184.896 x 173.880 um. Not checked in this run: sign-off, the shift mode, DRC
and LVS of the GDS.
