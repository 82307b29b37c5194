top-place-8: handshake pins of the payload and host write ports
================================================================

bank-place-7 places a later bank netlist (6,726 um2 of cells, 9,398 registers) whose lookup
registers the syndrome before the key compare. On the same outline and floorplan it reached
-7.8 ps and -17.7 ps of TNS, with no overflow, 54.0% utilization and 5.3% SLVT cells.

top-place-7 places the top with the views of bank-place-7 and delivery-place-5. Its worst
path ran from the ``hwr_ready`` pin, the last pin of the host write group at the east end of
the south edge, to the delivery partition's ``hwr_ready`` pin on its east edge, 190 um west
and 100 um north (-138.7 ps). The specification orders the groups and the bits of each bus;
the handshake pins are free. top-place-8 puts the handshake pins of the payload group at its
east end and those of the host write group at its west end, the ends nearer the delivery
partition. The host write ready path went from -138.7 to +88.4 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-7
     - top-place-8
   * - Setup WNS (ps)
     - -138.7
     - -205.1
   * - Setup TNS (ps)
     - -3,900
     - -4,037
   * - hwr_ready to the delivery partition (ps)
     - -138.7
     - +88.4
   * - SLVT share of the top's cells
     - 5.4%
     - 5.4%

The worst slack moved to the raw reset's bound to ``post_ready`` (-74.0 ps in top-place-7,
-205.1 ps in top-place-8) and to the ready register's path to the same pin (-138.8 ps): the
gate that joins the registered ready with both raw resets lies between the ready register in
the top region, ``rst_n`` at the middle of the north edge and ``post_ready`` on the south
edge, and its position moves from run to run by tens of microns. Both need a decision outside
the placement (``top-place-5.rst`` for the ingress side). The APB chain is missing, as in the
other top runs.
