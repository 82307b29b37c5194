Integration notes
=================

Greeneye-TME (``tme_top``) is a hard block of 562.9 um by 371.5 um in ASAP7 (top-route-10), the
outline derived from the synthesized partitions (banks of 195.264 x 173.880 um, a delivery
partition of 148.608 x 185.220 um). The outline is fixed with the RTL, which is frozen at commit
5357aa4. The block sits between the receive pipeline, which
drives its payload and header ports, and the host interface, which drives its posting port and
takes its host writes, completions and unexpected notifications. Ports and registers are
specified in :doc:`interface`.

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
     - Setup uncertainty 30 ps, hold 10 ps. Insertion delay up to 600 ps inside the block
       (509.9 ps at the slow corner and 318.8 ps at the fast corner in top-route-3).
   * - ``pclk``
     - ``apb_clk``
     - 10 ns
     - Asynchronous to ``clk``. The block synchronizes every crossing itself.

In the ``shift`` mode both clocks run at 10 ns and ``scan_en`` is 1. The 25 scan chains are
``scan_in[24:0]`` and ``scan_out[24:0]``. Chain 24 is in the APB domain and the others in the core
domain. The scan ports carry 400 ps on ``core_clk`` and 4.5 ns on ``apb_clk`` in the ``func`` mode,
and 3 ns in the ``shift`` mode.

Resets
------

``rst_n`` and ``presetn`` are active low and may be asserted asynchronously, alone or together,
in any order. The block synchronizes the release itself, through three stages in each domain.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Reset
     - Minimum low
     - Effect
   * - ``rst_n``
     - 200 ns
     - Clears all matching and delivery state. Every posting held in the block is lost, and
       messages in delivery get no further host write and no completion. ``hwr_valid``,
       ``cpl_valid`` and ``unx_valid`` are 0 from the 17th ``clk`` cycle of the reset. APB
       registers keep their values, and an OVF_CLEAR or INJ_GO request written during the reset
       is dropped.
   * - ``presetn``
     - 200 ns
     - Clears the APB registers, which disables the unexpected-payload ring until software
       configures it again. Matching and delivery go on. ``apb_pready`` is 0 during the reset and
       for three ``pclk`` edges after it.

While either reset is low, ``post_ready``, ``hdr_ready`` and ``pay_ready`` are 0, and after the
later release they stay 0 until the core has taken its configuration, which takes at most 100
cycles of ``clk``. Their fall on reset assertion is an asynchronous path inside the block, bounded
to one core period from the reset pins to the ready pins, so the neighbouring block sees ready at 0
at its next edge. The 200 ns minimum covers the synchronizers of both domains, one configuration
handshake and the pipeline.

An unexpected message whose ring lines were reserved before ``presetn``, and whose payload
arrives after it, is written at the ring base and size under which it was reserved. Messages
taken while the core holds no configuration copy are discarded with status 1, and messages after it use the
default configuration (ring disabled) until software configures the ring again.

Port drivers, loads and budgets
-------------------------------

The constraints assume that every input, the clocks included, is driven by a
``BUFx4_ASAP7_75t_R`` port buffer of the neighbouring block, and that every output drives 4 fF (a
buffer input and the wire to it). A neighbour with a weaker driver or a heavier load takes the
difference from its own budget.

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

With these budgets the routed top closes at +0.4 ps setup (slow corner) and +10.4 ps hold (fast
corner) with the partitions by their views (top-route-10). Flat timing across both levels reads
+5.1 ps setup and +10.0 ps hold on top-route-10. These figures rest on
the typical-only SRAM timing models with a 10% derate and are estimates.

Pins
----

All wide ports are on the south edge, from west to east: payload in, header in, unexpected out,
posting in, completion out, host write out. Each bus runs LSB first. The handshake pins of the
payload group stand at its east end and those of the host write group at its west end, the ends
nearer the delivery partition. The south pins are on M5 at one pitch over the edge less 4 um at
each end. Clocks, resets, APB, interrupt and scan are on M5 at the middle of the north edge, with
``clk`` exactly at the middle. The block routes signals on M1 to M7. M8 and M9 carry its power
grid, and its static IR drop budget is 3% per rail, 2% of it in the top and 1% in each partition.
The partitions meet their 1% in the sign-off command's static analysis (bank-route-2,
delivery-route-3), and the top's share has not been analysed.

Make targets
------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Work
   * - ``make ci``
     - The CI run: the design-file check, the design and bench checks of every level through the
       sign-off command (``--only lock,design,bench``), the flow of ``tme_bank`` through detailed
       placement with its constraint, macro and supply checks and their planted faults,
       equivalence of that netlist with the RTL, the early sign-off of every level, and the
       floorplan check with its planted faults. Every step runs, and the last line counts the
       passed and failed steps. ``MUTANTS=1`` adds the mutation step.
   * - ``make signoff``
     - Rebuilds every level to GDS and the hand-off views, runs the full sign-off command on the
       two partitions side by side and then on the top alone, then the project's own checks, flat
       timing and the clock targets, each with the cases it must fail on. From a clean checkout
       it took 2 h 20 min (runs/signoff-3.rst); the top's run needs about 45 GB of memory.
   * - ``make views``, ``make handoff``
     - Builds the hand-off views in build/views from the routed top (``route-tme_top``), as listed
       below. ``handoff`` is the same target.
   * - ``make project-checks``
     - The project's own checks beside the sign-off command: the scan shift simulation of every
       chain of every level's routed netlist, the four-state simulation of the top's RTL through
       both resets, the hold-cell and SLVT shares, the channel widths and the latency.
       ``make project-check-cases`` runs each check on its bad cases in tests/cases/, where each
       must fail.
   * - ``make model``
     - Runs the two protocol models and their nine planted-fault variants (outside CI). It needs
       the Debian package ``rumur`` and a C compiler, and took 672 s with 4 threads.

Further targets build one level's stages: ``synth-<level>``, ``place-<level>``,
``route-<level>``, ``views-<partition>`` (the partition's timing view for each corner),
``equivalence-<level>`` and ``early-<level>``.

Hand-off views
--------------

``make views`` builds the views from a clean checkout and the installed tools into build/views.
None of them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - View
     - Source
   * - GDS
     - ``tme_top.gds``: the routed top merged with the routed partitions' GDS. The kit has no
       layout for the SRAM macros, so they are empty cells in the GDS.
   * - LEF
     - ``tme_top.lef``: abstract of the routed top with its pins and the occupied layers bloated as
       obstructions.
   * - Liberty
     - ``tme_top_slow.lib`` and ``tme_top_fast.lib``: timing models of the routed top, each written
       in a session with that corner alone, from an SDC without driving cells.
   * - Netlist
     - ``tme_top.v``: routed Verilog netlist of the top, with the partitions as instances.
   * - DEF
     - ``tme_top.def``: the routed top.
   * - SPEF
     - ``tme_top.spef``: parasitics extracted from the routed top.
   * - SDC
     - ``tme_top_func.sdc``, ``tme_top_shift.sdc``, ``tme_top.sdc`` and ``tme_derates.sdc`` from
       constraints/.

``make views`` builds these views from the routed levels: bank-route-6, delivery-route-5 and
top-route-10. The sign-off command's results for each level are in the README's Status section
and in runs/signoff-2.rst and runs/signoff-3.rst. runs/ keeps the records of the layout runs (see ``runs/runs.csv``).
