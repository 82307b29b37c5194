delivery-route-1: clock tree, routing and repair on the routed delivery partition
=================================================================================

delivery-route-1 takes the placed database of delivery-place-5 through the same stages as
bank-route-1. Its tree reached 237 to 244 ps at the slow corner, so two pad buffers of 24 ps at
the clock port brought the mean register arrival to 279.5 ps, within 1 ps of the common target
of 280 ps. After routing the registers arrive at 266.6 ps at the slow corner and 162.2 ps at
the fast one, 7.9 and 3.2 ps after the bank of bank-route-1.

The detailed route left one short on M3 between nets ``_11913_`` and ``_11930_`` at
(114.16, 133.45), beside the lower edge of the north-east staging memory. The extraction then
refused the layout (RCX-0577), so the ECO round repaired on the global routes' estimates, which
are more pessimistic: it changed 2,193 cells and routed 5,014 nets again, besides the two nets of
the marker. Its detailed route took 586 s and ended with no marker. ``eco.tcl`` now routes the
nets of any marker left by the detailed route again, and falls back to the estimates only when
the extraction refuses the layout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ps)
     - Setup WNS fast (ps)
     - Hold WNS slow (ps)
     - Hold WNS fast (ps)
     - Hold cells
   * - Clock tree and repair
     - +2.3
     - +121.4
     - +14.3
     - +10.1
     - 1.38%
   * - Global route, before repair
     - -34.2
     - +115.6
     - +3.0
     - +1.4
     - 1.38%
   * - Global route, after repair
     - +8.5
     - +115.8
     - +32.0
     - +10.4
     - 1.68%
   * - ECO, extracted
     - +13.0
     - +132.3
     - +32.4
     - +10.2
     - 1.74%
   * - Final, extracted, functional mode
     - +13.0
     - +132.3
     - +32.4
     - +10.2
     - 1.74%

Setup TNS is 0 at both corners from the global route on, and global routing left no overflow.
The hold cells (1,829, 142.3 um2) are 1.74% of the cell area. Not checked in this run:
sign-off itself, the shift mode's timing, DRC and LVS of the GDS.
