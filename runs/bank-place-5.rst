bank-place-5: no pocket beside the descriptor memory, wider compare gap
=======================================================================

The three runs place one bank netlist (6,733 um2 of cells, 9,232 registers) on the 3:2
outline, a core of 184.0 x 171.7 um.

In bank-place-3 the two descriptor memories faced each other at the south-east, and the
first of them stood 33 um east of the inner tag column. The pocket between the tag column's
back and the descriptor memory's back opened only to the north. The placer put insert-queue
registers in it whose loads stood east of the descriptor memory, and the trial global route
ran those nets straight through the memory, where no horizontal track is free: 174 of the 317
overflowing gcells lay inside it, all with no capacity::

    u_queue.slot_desc[809]$_DFFE_PP_/QN @ (123, 3)  ->  u_queue.slot_desc[291]$_DFFE_PP_/SI @ (146, 21)
        comment: capacity:0 usage:1 congestion:1

bank-place-4 puts the first descriptor memory back to back with the inner tag column again,
as in bank-place-1; on the taller core the band above it is 41 um instead of 13. The
overflow fell to 112 gcells, now all in the upper compare gap. There the two tag memories
face each other across 27 um with 521 pins each on a 46.8 um edge, so their pins take every
M4 track of both edges. bank-place-5 widens the compare gap to 40 um (``compare_gap``), which
removed the overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-place-3
     - bank-place-4
     - bank-place-5
   * - Setup WNS (ps)
     - -46.7
     - -56.0
     - -45.3
   * - Setup TNS (ps)
     - -583
     - -582
     - -430
   * - Overflow (gcells)
     - 317
     - 112
     - 0
   * - Utilization
     - 54.1%
     - 54.0%
     - 54.1%
   * - SLVT share of cells
     - 10.3%
     - 9.7%
     - 9.7%

bank-place-5 meets the placement targets: worst slack within 5% of the period, no overflow,
utilization 54.1% and SLVT under 25%. Its worst paths are the tag memory read into
``u_lookup.s3_match`` (-45.3 ps) and into ``u_rmw.new_q`` (-41.7 ps), both logic depth. The
floorplan check passes all its items. Clock tree, routing, hold at the fast corner and DRC
were not run.
