delivery-route-5: the delivery partition with spare output registers
=====================================================================

delivery-place-6 had placed the delivery partition at -110.0 ps with ideal clocks, on paths from
``cpl_ready`` (input budget 670 ps) through the notify queue's pop into its pointers, counts and
the ring write pointer. Commit 2c40247 gives the completion and notification outputs a spare
register each, so that a record leaves the queue only while both spares are empty and the ready
inputs reach only the output registers. With that change alone (delivery-place-7) the worst path
moved to the engine's next host line, a 58-bit increment that synthesis had built as a chain of
30 OR gates (-151.2 ps), and the host-write ready into the last-beat count came next (-89.0 ps).
The same commit writes the increment with a prefix tree and lets the late ready select between
counts formed ahead of it; delivery-place-8 then reached -28.1 ps, within the -50 ps bar of the
placement stage. The commit after it keeps 15 ps of setup margin in the repair round, since
sign-off had read delivery-route-3's completion paths 6 ps worse than the flow did.

delivery-route-5 is ``make route-tme_delivery views-tme_delivery`` on commit 4a82e65 at four
threads, from the tree to the views of the three corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - delivery-route-3
     - delivery-route-5
   * - Netlist cells
     - 41,818
     - 43,975
   * - Setup WNS after placement, slow, ideal clocks (ps)
     - -110.0
     - -28.1
   * - Setup WNS after the tree, slow (ps)
     - -31.3
     - +6.6
   * - Setup WNS at global route, slow (ps)
     - not recorded
     - +22.5
   * - Setup WNS, final, slow / fast (ps)
     - +1.0 / +118.4
     - +26.6 / +141.6
   * - Hold WNS, final, slow / fast (ps)
     - +34.0 / +11.0
     - +30.6 / +11.2
   * - Hold cells (share of cell area)
     - 2,332 (2.06%)
     - 1,867 (1.69%)
   * - Router markers, overflow
     - 0, 0
     - 0, 0
   * - Utilization, SLVT share
     - 54.9%, 3.7%
     - 54.8%, 2.2%

The spare registers add 2,150 cells. The die is 148.6 x 185.2 um.
