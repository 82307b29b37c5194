delivery-route-2: the delivery partition on the current stage scripts
=====================================================================

delivery-route-2 takes the placement of delivery-place-5 through the stage scripts as they
stand after bank-route-2: each memory has a clock leaf of its own, the scan enable's paths get
the shift clock's ten cycles, the clock pin always loads one pad buffer, and the common target
is 300 ps (three pad buffers of 24 ps took the tree from 233.6 to 303.8 ps by estimate).

.. list-table::
   :header-rows: 1

   * - Figure
     - delivery-route-1
     - delivery-route-2
   * - Setup WNS, slow / fast (ps)
     - +13.0 / +132.3
     - +11.7 / +118.0
   * - Hold WNS, slow / fast (ps)
     - +32.4 / +10.2
     - +29.0 / +9.7
   * - Mean register arrival, slow / fast (ps)
     - 266.6 / 162.2
     - 292.2 / 177.4
   * - Memory clocks after the registers' mean, slow (ps)
     - not measured
     - 5.9 to 12.9
   * - Hold cells (share of cell area)
     - 1,829 (1.74%)
     - 2,102 (1.91%)
   * - Cell area (um2)
     - 8,194
     - 8,138
   * - Detailed route
     - 612 s, 1 short
     - 93 s, no marker
   * - ECO round
     - 2,193 cells, 5,014 nets (on estimates)
     - 363 cells, 721 nets

All figures are final and extracted unless marked. The fast corner's hold slack of +9.7 ps
lies just under the repair's 10 ps margin and above 0. Setup TNS is 0 at both corners, global
routing left no overflow, and utilization is 55.0% with 5.9% SLVT cells.
