top-route-7: the top on the frozen RTL, with the delivery branch lengthened
===========================================================================

top-route-6 is ``make route-tme_top`` at eight threads on commit 5357aa4 (the frozen RTL), on the
views of bank-route-6 and delivery-route-5; it took 10 min from synthesis to GDS. Synthesis gave
53,369 cells (13,746 registers). Placement read -95.9 ps (TNS -714.8 ps) with ideal clocks, the
tree +16.9 ps and global routing +15.4 ps. The routed taps spread 20.9 ps at the slow corner,
against the 20 ps target: the bank taps arrived 15.4 to 19.1 ps after the delivery tap.
top-route-7 moves the delivery branch buffer 18 um north and the sixth leaf 36 um east (commit
7acc0ac); placement is the same database.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-6
     - top-route-7
   * - Setup WNS, slow / fast (ps), partitions by their views
     - +14.2 / +213.0
     - +23.6 / +225.5
   * - Hold WNS, slow / fast (ps)
     - +29.3 / +10.1
     - +29.8 / +10.3
   * - Tap spread, slow / fast (ps)
     - 20.9 / 16.8
     - 10.8 / 8.3
   * - Hold cells (share of cell area), SLVT share
     - 0.96%, 9.9%
     - 0.99%, 8.8%

Flat timing (``make flat-timing``) on top-route-7, bank-route-6 and delivery-route-5: setup
+11.3 ps slow (``u_ingress.hdr_stage_crc[7]``) and +210.6 ps fast, hold +28.6 ps slow and +10.0 ps
fast; the least hold on a partition boundary is +54.8 ps at the fast corner (into
``u_delivery``). Register arrivals over 67,398 registers of both levels span 448.5 to 485.9 ps
slow (37.4 ps) and 273.0 to 303.3 ps fast (30.3 ps); the latest late arrival is 519.1 ps.
``make check-clock-targets`` passes, and its case fails as it must.

Placement at -95.9 ps misses the -50 ps bar of the placement stage; the worst paths are the raw
resets into the readies and the delivery partition's host-write outputs to the south pins, which
moved by about 100 ps between placements of one RTL.
