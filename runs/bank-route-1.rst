bank-route-1: clock tree, routing and repair on the routed bank
================================================================

bank-route-1 takes the placed database of bank-place-7 (the bank netlist of 04:22) through the
stages after placement: ``flow/cts.tcl``, ``global_route.tcl``, ``detailed_route.tcl``,
``eco.tcl``, ``fill.tcl`` and ``final.tcl``, then the per-corner views of
``abstract_corner.tcl`` and the GDS of ``flow/stream.py``. Slow and fast corners are loaded
together for every repair; the final figures are on extracted parasitics, read for each
corner, under the functional mode's constraints.

The tree uses LVT buffers and clock wires estimated on M5. It reached 278 to 286 ps at the slow
corner by placement estimates, within half a pad buffer of the common target of 280 ps, so no
pad buffer was added. After routing the registers' mean arrival is 258.7 ps at the slow corner
and 159.0 ps at the fast one. The memories' clock pins were taken off the clock net before the
tree and joined to the leaf net of the nearest register after it.

The ECO round found 36 cells to add, resize or move, and routed 69 nets again, with no router
marker left.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ps)
     - Setup WNS fast (ps)
     - Hold WNS slow (ps)
     - Hold WNS fast (ps)
     - Hold cells
   * - Clock tree and repair
     - +6.8
     - +123.1
     - +13.5
     - +10.0
     - 0.71%
   * - Global route, before repair
     - -66.3
     - +133.1
     - +6.7
     - +4.9
     - 0.71%
   * - Global route, after repair
     - -30.4
     - +126.7
     - +23.8
     - +10.2
     - 1.13%
   * - Detailed route, extracted
     - +1.1
     - +126.0
     - +26.2
     - +10.4
     - 1.13%
   * - Final, extracted, functional mode
     - +18.8
     - +166.2
     - +28.8
     - +10.4
     - 1.16%

Setup TNS is 0 at both corners from the detailed route on. Global routing left no overflow and
the detailed route no marker. The hold cells (1,434, 96.3 um2) are 1.16% of the cell area,
against the limit of 10%.

The stage figures up to the ECO are taken with the scan enable free, so that shift paths get
hold repair; the final figures hold it at 0, as the functional mode does, which is why setup
there is 17 ps better. The tree's 30 ps bound on skew was met (7.6 ps by the tree builder's
estimate). Not checked in this run: sign-off itself, the shift mode's timing, DRC and LVS of
the GDS.
