Integration notes
=================

Greeneye-TME (``tme_top``) is a hard block of about 475 um by 318 um in ASAP7 (first estimate,
fixed at RTL freeze). It sits between the receive pipeline, which drives its payload and header
ports, and the host interface, which drives its posting port and takes its host writes,
completions and unexpected notifications. Ports and registers are specified in :doc:`interface`.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Port
     - SDC clock
     - Period
     - Notes
   * - ``clk``
     - ``core_clk``
     - 1.0 ns
     - Setup uncertainty 30 ps, hold 10 ps. Insertion delay up to 600 ps inside the block.
   * - ``pclk``
     - ``apb_clk``
     - 10 ns
     - Asynchronous to ``clk``. The block synchronizes every crossing itself.

In the ``shift`` mode both clocks run at 10 ns and ``scan_en`` is 1. The 25 scan chains are
``scan_in[24:0]`` and ``scan_out[24:0]``. Chain 24 is in the APB domain and the others in the core
domain.

Resets
------

``rst_n`` and ``presetn`` are active low and may be asserted asynchronously, alone or together,
in any order. Each must stay low for at least 200 ns. The block synchronizes the release itself.
``rst_n`` clears all matching and delivery state, and every posting held in the block is lost.
``presetn`` clears the APB registers, which disables the unexpected-payload ring until software
configures it again. While either reset is low, and until the core has taken its configuration
after release (at most 100 cycles of ``clk``), ``post_ready``, ``hdr_ready`` and ``pay_ready`` are
0. Their fall on reset assertion is an asynchronous path inside the block.

Port budgets
------------

The budgets are input and output delays at the block pins, counted from the mean clock arrival at
the block's registers. The minimum delays are 0 ps. Each interface's budget also applies to its
``ready`` in the reverse direction.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - ``pay_*``
     - ``core_clk``
     - 400 ps
     - 400 ps (``pay_ready``)
   * - ``hdr_*``
     - ``core_clk``
     - 400 ps
     - 400 ps (``hdr_ready``)
   * - ``post_*``
     - ``core_clk``
     - 500 ps
     - 500 ps (``post_ready``)
   * - ``unx_*``, ``cpl_*``, ``hwr_*``
     - ``core_clk``
     - 450 ps (``ready``)
     - 450 ps
   * - ``apb_*``
     - ``apb_clk``
     - 4.5 ns
     - 4.5 ns

Pins
----

All wide ports are on the south edge, from west to east: payload in, header in, unexpected out,
posting in, completion out, host write out. Within an interface the pins run ``valid``, the other
control bits, each bus LSB first, and ``ready``. The south pins are on M7. Clocks, resets, APB,
interrupt and scan are at the middle of the north edge. The block routes signals on M1 to M7.
M8 and M9 carry its power grid, and its static IR drop budget is 3% per rail.

Hand-off views
--------------

``make handoff`` builds the views from a clean checkout and the installed tools into build/. None
of them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - View
     - Source
   * - GDS
     - The routed top merged with the routed partitions' GDS and the SRAM macros' GDS from the
       kit.
   * - LEF
     - Abstract of the routed top, written by the router, with the pins, obstructions on M1 to M7
       and the M8 and M9 supply straps.
   * - Liberty
     - Timing model of the routed top at the slow and fast corners, each written in a session
       with that corner alone, from an SDC without driving cells.
   * - Netlist
     - Routed Verilog netlist of the top with the netlists of the partitions.
   * - SPEF
     - Parasitics extracted at the slow and fast corners, for the top and for each partition
       instance.
   * - SDC
     - The block's constraints for the ``func`` and ``shift`` modes, from constraints/.

The sign-off state of each level and every measured figure are in runs/ (see the run table).
