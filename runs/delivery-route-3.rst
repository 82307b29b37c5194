delivery-route-3: the delivery partition from a clean make run
===============================================================

delivery-route-3 is the first run of the delivery partition through ``make route-tme_delivery``
alone, from synthesis to GDS, on the RTL with the ring-configuration fix (commit 3842ac1) and the
stage scripts of commit a6f7473, at four threads. It took 8 min 25 s to the fill and final
stages. The GDS stream then stopped because the stream rule passed an empty output argument;
that rule was fixed in the next commit and the stream took 23 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - delivery-route-2
     - delivery-route-3
   * - Netlist cells
     - 43,232 (netlist of 03:42)
     - 41,818
   * - Setup WNS after the tree, slow (ps)
     - not recorded
     - -31.3
   * - Setup WNS, final, slow / fast (ps)
     - +11.7 / +118.0
     - +1.0 / +118.4
   * - Hold WNS, final, slow / fast (ps)
     - +29.0 / +9.7
     - +34.0 / +11.0
   * - Mean register arrival, slow / fast (ps)
     - 292.2 / 177.4
     - 286.9 / 172.9
   * - Hold cells (share of cell area)
     - 2,102 (1.91%)
     - 2,332 (2.06%)
   * - Router markers after route and after the ECO
     - 0 / 0
     - 0 / 0
   * - Utilization, SLVT share
     - 55.0%, 5.9%
     - 54.9%, 3.7%

The core is 146.4 x 180.9 um (die 148.6 x 183.1 um). Global routing left no overflow. The
setup margin at the slow corner is 1 ps, so the partition meets the period but leaves nothing
for the top's flat timing. Sign-off was not run on this database.
