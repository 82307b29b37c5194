delivery-place-5: staging memories in the corners
==================================================

delivery-place-4 kept the staging memories as a tower at the middle of the south edge. The
tower took half of the south edge, so the notification registers that feed ``cpl_`` and
``unx_`` could not stand between their pins and the verdict queue. They spread over 100 x 130
um, and the ready inputs, which advance them through one gate, missed by 377 to 388 ps
(``delivery-place-3.rst``).

delivery-place-5 puts one memory in each corner with its pins towards the middle: the
payload pins lie on the west edge between the two west memories, the host write pins on the
east edge between the two east memories, and the south and north edges are free in their
middle for the notification ports and for the verdict ports with the clock tap. The
notification registers now stand within 15 um of the south edge::

    u_notify.unx_fields*   124 registers   x 54.1 to 106.4   y 1.4 to 15.1
    unx_ready (pin)                        x 100.8           y 0.0

.. list-table::
   :header-rows: 1

   * - Figure
     - delivery-place-4 (tower)
     - delivery-place-5 (corners)
   * - Setup WNS (ps)
     - -387.5
     - -41.9
   * - Setup TNS (ps)
     - -43,830
     - -1,278
   * - Overflow (gcells)
     - 0
     - 0
   * - Utilization
     - 54.4%
     - 54.2%
   * - SLVT share of cells
     - 4.6%
     - 4.2%

delivery-place-5 meets the placement targets. Its worst paths still start at the ready
inputs (``cpl_ready`` into ``u_notify.sts_ring_wrptr``, -41.9 ps, 24 endpoints), so a
registered ready would add margin there. Each flit now comes from a west and an east memory,
so both read halves travel about 40 um to the aligner; no path of that kind is among the
failing ones.

With these views the top (top-place-6, also with bank-place-6) reached -152.1 ps and
-2,208 ps of TNS, against -235.1 ps and -53,313 ps in top-place-4. Its worst path is the raw
reset's bound to the readies, from the north-edge ``rst_n`` pin across the die to the
south-edge ``post_ready`` pin: 652 ps of buffered wire against the 500 ps that the one-period
bound leaves after the 500 ps output delay. Clock tree, routing, hold at the fast corner and
DRC were not run.
