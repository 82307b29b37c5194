top-route-5: the top from a make run, with the tree's nets named apart from its buffers
=========================================================================================

top-route-5 is ``make route-tme_top`` on the RTL of commit 1601344 (the wildcard table's constant
selects, which synthesis maps to the same netlist as before), with the partitions' routed views
of bank-route-5 and delivery-route-3 in all three corners and the H-tree script of commit
87cdbbd. That script names each tree buffer's output net after the buffer with ``_clock`` added:
the sign-off command's netlist reader had refused top-route-3's netlist because the cell
``htree_centre`` and its net had one name. The run took 22 min at eight threads from synthesis to
GDS.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-3
     - top-route-5
   * - Setup WNS, slow / fast (ps), partitions by their views
     - +39.5 / +235.2
     - +0.9 / +232.7
   * - Hold WNS, slow / fast (ps)
     - +26.9 / +8.8
     - +29.2 / +10.5
   * - Tap spread, slow / fast (ps)
     - 16.1 / 12.3
     - 16.9 / 12.5
   * - Top registers' mean arrival, slow (ps)
     - not recorded here
     - 436.8 (429.0 to 460.9)
   * - Hold cells (share of cell area)
     - 1.12%
     - 0.96%
   * - SLVT share
     - 9.8%
     - 10.1%

The setup margin at the slow corner fell from 39.5 to 0.9 ps between two builds of the same
design; top-route-3 and top-route-4 had already differed by 27 ps on one placement, so the
top's margin is not yet stable. Flat timing was not run on this database.
