bank-route-2: a leaf of its own for each memory clock, and the scan enable on the shift clock
=============================================================================================

bank-route-2 repeats bank-route-1 on the same placed database with two changes in the stages
after placement.

In bank-route-1 each memory's clock pin was joined to the leaf net of the nearest register. A
memory clock pin loads its leaf with about 25 fF, against under 1 fF for a register, so the
memories were clocked 11 to 26 ps after the registers' mean at the slow corner, and their
leaves' registers with them. ``hang_memory_clock`` in ``flow/common.tcl`` now gives each memory
a buffer of its own, of the leaf's master and beside the memory's clock pin, driven from the net
above that leaf.

With the scan enable free in the stages, its paths were timed in one core cycle. In one repair
they stayed at -34 ps at the slow corner, from ``scan_en`` to the SE pins of 10,000 scan flops,
with 4,474 ends failing. The enable only switches under the shift mode's 10 ns clock, so
``free_scan_enable`` gives its paths ten cycles for setup; hold stays on the same edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-route-1
     - bank-route-2
   * - Setup WNS, slow (ps)
     - +18.8
     - +36.5
   * - Setup WNS, fast (ps)
     - +166.2
     - +180.5
   * - Hold WNS, slow / fast (ps)
     - +28.8 / +10.4
     - +28.7 / +10.1
   * - Memory clocks after the registers' mean, slow (ps)
     - 10.7 to 26.0
     - 3.8 to 16.8
   * - Mean register arrival, slow / fast (ps)
     - 258.7 / 159.0
     - 259.9 / 159.8
   * - Hold cells (share of cell area)
     - 1,434 (1.16%)
     - 1,325 (1.11%)
   * - Cell area (um2)
     - 8,332
     - 8,136
   * - Utilization
     - 55.3%
     - 54.7%
   * - SLVT share of cells
     - 10.6%
     - 8.0%
   * - Router markers after the ECO
     - 0
     - 0

All figures are final, on extracted parasitics with the functional mode's constraints. Global
routing left no overflow in either run. The memories are still up to 17 ps late, since each
pin sits at the memory's west edge, away from the registers whose leaf it follows.
