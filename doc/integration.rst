Integration notes
=================

Greeneye-TME (``tme_top``) is a hard block of 556.848 x 371.520 um (206,880 um2) in ASAP7, with
its long edge to the south (top-route-13). It sits between the receive pipeline, which drives its
payload and header ports, and the host interface, which drives its posting port and takes its
host writes, completions and unexpected notifications. What is seen at the ports and registers is
specified in :doc:`interface`, and the matching rules in :doc:`specification`.

The block holds four match banks (``tme_bank``, 192.240 x 173.880 um each, bank-route-8) in its
corners, the delivery partition (``tme_delivery``, 148.608 x 167.940 um, delivery-route-7) at the
south of the centre column, and the top's own logic with its three SRAMs north of it. The layouts
are built from the RTL and scripts of commit 9dca40a, and the RTL is frozen at commit d18175b.

.. figure:: images/tme_top_routed.png
   :width: 100%

   The routed top of top-route-13, drawn by ``flow/picture_routed.tcl`` (``make
   picture-routed-tme_top``). The partitions are drawn as outlines with the top's wires over
   them. The supply grid, fill cells and vias are left out. The top's signal wires cover most of
   its own cells.

The figures below come from the runs named with them. Timing is given at the slow corner (SS,
0.63 V, 100 C) and the fast corner (FF), with 5% OCV and 30 ps of setup and 10 ps of hold
uncertainty. The block is not signed off, and its open items are listed in the README's Status
section and in ``signoff/pending``.

Release 1.1
-----------

Release 1.1 is release 1.0 with two ECOs made on its routed databases (runs/eco-1.rst). The
bank's functional ECO makes CNT_ECC_CORR count every corrected single-bit error once, by the rule
of :doc:`interface` (ECC counters) and :doc:`bank` (Corrected errors): release 1.0 missed an
error that a lookup corrected in the entry that it held when the entry was consumed before the
write-back, and the errors of the entries that a flush returns. The top's timing ECO sizes up
three buffers on the path from ``pay_data[202]`` into the delivery partition, and routes their 4
nets with every other net of the top held, so that no other wire of release 1.0 moves. Pins, pin order and
outline of every level are those of release 1.0, which the sign-off command's [frozen] checks
hold, and no port, register address or protocol changes.

The views that differ from release 1.0 are the bank's GDS, netlist, DEF, SPEF and Liberty of
each corner (its LEF abstract is written again, with the same pins and outline), and the top's
GDS, netlist, DEF, SPEF and Liberty. The delivery partition's views are unchanged. ``make views``
writes the views of release 1.1; the tag ``v1.0`` still builds those of release 1.0.

Pins
----

Every signal pin is a 0.024 x 0.084 um shape on M5 at the die edge. The 1,806 wide-port pins
stand on the south edge from x = 18.492 to 538.332 um at a pitch of 0.288 um (six M5 tracks),
and the 137 clock, reset, APB and scan pins at the middle of the north edge from x = 264.012 to
290.124 um at a pitch of 0.192 um (four M5 tracks). Every bus runs LSB first, from west to east.
The order of every bus and single pin with its x range is generated from the final DEF of
top-route-13 in :doc:`pins`.

.. list-table:: South edge, west to east (top-route-13)
   :header-rows: 1
   :widths: 20 48 10 22

   * - Interface
     - Pins in order
     - Count
     - x range (um)
   * - Payload in
     - ``pay_data[0..511]``, ``pay_valid``, ``pay_last``, ``pay_ready``
     - 515
     - 18.492 to 166.524
   * - Header in
     - ``hdr_valid``, ``hdr_data[0..127]``, ``hdr_ready``
     - 130
     - 166.812 to 203.964
   * - Unexpected out
     - ``unx_valid``, ``unx_data[0..127]``, ``unx_ready``
     - 130
     - 204.252 to 241.404
   * - Posting in
     - ``post_valid``, ``post_data[0..255]``, ``post_ready``
     - 258
     - 241.692 to 315.708
   * - Completion out
     - ``cpl_valid``, ``cpl_data[0..127]``, ``cpl_ready``
     - 130
     - 315.996 to 353.148
   * - Host write out
     - ``hwr_valid``, ``hwr_last``, ``hwr_ready``, ``hwr_data[0..511]``, ``hwr_addr[0..63]``,
       ``hwr_strb[0..63]``
     - 643
     - 353.436 to 538.332

.. list-table:: North edge, west to east (top-route-13)
   :header-rows: 1
   :widths: 40 10 50

   * - Pins in order
     - Count
     - x range (um)
   * - ``scan_in[0..24]``, ``scan_en``
     - 26
     - 264.012 to 268.812
   * - ``apb_paddr[0..11]``, ``apb_pwdata[0..31]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 47
     - 269.004 to 277.836
   * - ``pclk``, ``presetn``, ``clk``, ``rst_n``
     - 4
     - 278.028 to 278.604
   * - ``apb_prdata[0..31]``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``
     - 35
     - 278.796 to 285.324
   * - ``scan_out[0..24]``
     - 25
     - 285.516 to 290.124

The payload pins lie under ``u_bank0`` and the host-write pins under ``u_bank2``. The top routes
signals on M1 to M7 and crosses the partitions on M6 and M7, and M8 and M9 carry its supply grid,
so the block uses every routing layer from M1 to M9.

Clocks
------

``clk`` enters at x = 278.412 um on the north edge, on the M5 track nearest the die's middle
(278.424 um), and ``pclk`` one pin west of it at x = 278.028 um. ``clk`` drives a buffered H-tree
on M6 and M7, built by ``flow/htree.tcl``, with one tap on the clock pin of each partition and a
sixth leaf (``htree_top``) that drives the tree of the top's own registers. Each partition builds
its own tree to a common latency of 330 ps at the slow corner.

.. list-table:: Tap arrivals from ``clk``, extracted (top-route-13, htree_taps_6_final.txt)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Tap
     - Slow early (ps)
     - Slow late (ps)
     - Slow mean (ps)
     - Fast early (ps)
     - Fast late (ps)
     - Fast mean (ps)
   * - ``u_bank0/clk``
     - 182.0
     - 207.6
     - 194.8
     - 116.6
     - 132.8
     - 124.7
   * - ``u_bank1/clk``
     - 181.0
     - 206.5
     - 193.7
     - 115.6
     - 131.7
     - 123.6
   * - ``u_bank2/clk``
     - 184.4
     - 210.2
     - 197.3
     - 118.2
     - 134.7
     - 126.5
   * - ``u_bank3/clk``
     - 183.7
     - 209.5
     - 196.6
     - 117.6
     - 134.0
     - 125.8
   * - ``u_delivery/clk``
     - 182.3
     - 208.1
     - 195.2
     - 117.0
     - 133.4
     - 125.2
   * - ``htree_top/Y`` (top registers)
     - 185.7
     - 212.0
     - 198.9
     - 117.5
     - 133.9
     - 125.7

Early and late arrivals carry the 5% derates. The means of the six taps lie within 5.1 ps at the
slow corner and 2.8 ps at the fast one, against the limit of 20 ps.

.. list-table:: Clock targets across both levels
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Figure
     - Limit
     - Slow
     - Fast
     - Run
   * - Insertion delay, ``clk`` to any register or SRAM clock pin (latest late arrival)
     - 600 ps
     - 581.5 ps
     - 361.0 ps
     - top-route-13, flat timing
   * - Skew, spread of register arrivals midway between early and late
     - 100 ps
     - 77.2 ps (467.3 to 544.5)
     - 48.3 ps (290.4 to 338.7)
     - top-route-13, flat timing
   * - Top's own registers, mean arrival
     -
     - 481.6 ps
     - 301.9 ps
     - top-route-13
   * - ``pclk`` to APB registers, early to late
     -
     - 141.0 to 173.3 ps
     - 87.7 to 107.0 ps
     - top-route-13, flat timing

Flat timing counts 74,650 clock pins of both levels. The latest arrival is an SRAM clock pin in
``u_bank2``, and the insertion delay leaves 18.5 ps to its limit, since the clock gates add a stage
to every gated branch. With the derates counted as skew, from the earliest early to the latest late
arrival, the spread is 148.4 ps at the slow corner and 91.2 ps at the fast one. ``clk`` and ``pclk``
are asynchronous, and the block synchronizes every crossing itself.

Interface budgets
-----------------

The constraints (``constraints/tme_top.sdc`` with ``tme_top_func.sdc`` or ``tme_top_shift.sdc``)
assume that every input, the clocks included, is driven by a ``BUFx4_ASAP7_75t_R`` port buffer of
the neighbouring block, and that every output drives 4 fF (a buffer input and the wire to it). A
neighbour with a weaker driver or a heavier load takes the difference from its own budget.

The budgets are input and output delays at the block's pins, counted from the mean clock arrival
at the block's registers (the constraint helper ``at_mean_arrival``), so the neighbour's registers
are taken to be clocked at that arrival too. Every minimum delay is 0 ps. The budget of an
interface also applies to its ``ready`` in the reverse direction.

.. list-table:: Budgets in the ``func`` mode (constraints/tme_top.sdc)
   :header-rows: 1
   :widths: 34 16 25 25

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - Payload in (``pay_*``)
     - ``core_clk``
     - 400 ps
     - 400 ps (``pay_ready``)
   * - Header in (``hdr_*``)
     - ``core_clk``
     - 400 ps
     - 400 ps (``hdr_ready``)
   * - Unexpected out (``unx_*``)
     - ``core_clk``
     - 450 ps (``unx_ready``)
     - 450 ps
   * - Posting in (``post_*``)
     - ``core_clk``
     - 500 ps
     - 500 ps (``post_ready``)
   * - Completion out (``cpl_*``)
     - ``core_clk``
     - 450 ps (``cpl_ready``)
     - 450 ps
   * - Host write out (``hwr_*``)
     - ``core_clk``
     - 450 ps (``hwr_ready``)
     - 450 ps
   * - APB and interrupt (``apb_*``)
     - ``apb_clk``
     - 4.5 ns
     - 4.5 ns
   * - Scan, chains 0 to 23 and ``scan_en``
     - ``core_clk``
     - 400 ps
     - 400 ps
   * - Scan, chain 24
     - ``apb_clk``
     - 4.5 ns
     - 4.5 ns

In the ``shift`` mode both clocks run at 10 ns and every scan port has 3 ns outside the block.
``post_ready``, ``hdr_ready`` and ``pay_ready`` also fall from ``rst_n`` through a path that is
bounded to one core period (see Resets).

.. list-table:: Timing with these budgets
   :header-rows: 1
   :widths: 40 30 30

   * - Analysis
     - Setup, slow / fast
     - Hold, slow / fast
   * - Flat, both levels' netlists and parasitics (top-route-13, bank-route-8, delivery-route-7,
       ``make flat-timing``)
     - +6.3 / +212.7 ps
     - +26.9 / +10.1 ps
   * - Paths into or out of a partition, flat (same run)
     -
     - at least +147.0 / +54.5 ps (into ``u_delivery``)
   * - Top with the partitions' timing views, flow (top-route-13)
     - +2.6 / +212.6 ps
     - +26.9 / +10.1 ps
   * - Top with the partitions' timing views, sign-off command (signoff-4, signoff-6)
     - +35.9 ps at SS
     - +9.3 ps at FF
   * - ``shift`` mode, top with views, sign-off command (signoff-6)
     - +4.62 ns at SS
     - +9.3 ps at FF
   * - ``shift`` mode, top with views, flow (top-route-13)
     - +4.60 / +5.05 ns
     - +24.7 / +9.4 ps

The worst flat setup path runs from ``pay_data[202]`` into the delivery partition's staging
register, so the payload interface has the least margin on its 400 ps budget. The flow and the
sign-off command pick different reference registers for the budgets, which moves the top's
host-write outputs by a few tens of ps between them (runs/closure-1.rst).

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are active low and may be asserted asynchronously, alone or
together, in any order. The block releases each through a three-stage synchronizer in each domain.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Reset
     - Minimum low
     - What it clears
   * - ``rst_n``
     - 200 ns
     - The whole core domain. Every posting held in the block is lost, and messages in delivery
       get no further host write and no completion. ``hwr_valid``, ``cpl_valid`` and ``unx_valid``
       are 0 from the 17th ``clk`` cycle of the reset. APB registers keep their values.
   * - ``presetn``
     - 200 ns
     - The APB registers, which disables the unexpected-payload ring until it is configured
       again. Matching and delivery go on. ``apb_pready`` is 0 during the reset and for three
       ``pclk`` edges after it.

The minimum covers the synchronizers of both domains, one configuration handshake and the
pipeline. While ``rst_n`` is low, ``post_ready``, ``hdr_ready`` and ``pay_ready`` are 0, and they
fall within one core period of its assertion, so the neighbour sees 0 at its next edge. Under
``presetn`` alone they fall through registers of the ``clk`` domain: counting from the first
rising edge of ``clk`` after ``presetn`` falls, the header and payload ports can still accept a
transfer at the first two edges and the posting port at the first three, and the block processes
these transfers. After the later release the readies stay 0 until the core holds its
configuration, at most 100 ``clk`` cycles. The full rules are in the sections Resets at the ports
and Requests that meet of :doc:`interface`, and in the section Resets of :doc:`specification`.

Scan
----

The block has 25 scan chains, each inside one level and one clock domain and stitched by
placement. ``scan_en`` is 0 in functional operation, where the constraints hold it at 0 by case
analysis. In the ``shift`` mode it is 1, both clocks run at 100 MHz (10 ns), and a gated register
shifts because every clock gate takes ``scan_en`` as its test enable. While ``scan_en`` is 0,
``scan_out[19:0]`` are 0.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 26 22 12 14 26

   * - Level
     - ``scan_in``, ``scan_out`` bits
     - Shift clock
     - Chains
     - Flops a chain
   * - ``u_bank0`` to ``u_bank3``
     - 4i to 4i+3 for bank i
     - ``clk``
     - 4 each
     - 2,981 or 2,982 (bank-route-8)
   * - ``u_delivery``
     - 16 to 19
     - ``clk``
     - 4
     - 2,993 or 2,994 (delivery-route-7)
   * - Top, core domain
     - 20 to 23
     - ``clk``
     - 4
     - 3,734 (top-route-13)
   * - Top, APB domain
     - 24
     - ``pclk``
     - 1
     - 843 (top-route-13)

The scan shift simulation of ``make project-checks`` shifts a pattern through every chain of each
level's routed netlist, the top's with the partitions inside.

Supplies
--------

``VDD`` and ``VSS`` are the only supplies. The block's supply pins are its M9 straps, which run
north to south over the whole die height, 0.48 um wide. The M8 straps run east to west under them
at the same pitch and width and reach the east and west edges. The final DEF also gives the
ends of the M8 straps and of the edge rows' M1 and M2 rails at the east and west edges as pin
shapes (:doc:`pins`).

.. list-table:: Supply grid (flow/power.tcl, flow/settings_tme_top.tcl, pins from top-route-13)
   :header-rows: 1
   :widths: 14 28 58

   * - Layer
     - Width, pitch
     - Use
   * - M9
     - 0.48 um, 4.32 um a net
     - Supply pins. ``VSS`` at x = 2.160 + 4.32k um (129 straps), ``VDD`` at x = 4.320 + 4.32k
       um (128 straps).
   * - M8
     - 0.48 um, 4.32 um a net
     - ``VSS`` at y = 2.160 + 4.32k um, ``VDD`` at y = 4.320 + 4.32k um, joined to M9 and by
       stacked vias to the M5 straps of the top and of the partitions.
   * - M5
     - 0.12 um, 2.88 um
     - Straps of the top's cells and the partitions' supply pins.
   * - M1, M2
     - 0.018 um
     - Followpin rails of the standard-cell rows.

The static drop limit of 3% a rail is spent inside the block and shared out between the levels,
since their drops add. The top takes 2%, from the M9 pins to the partitions' M5 pins and to the
top's own cells, and each partition takes 1%. The sign-off command's analyses take the supply at
each level's pins as ideal, so none of the 3% is left to the chip, and the chip's own drop up to
the M9 pins must be budgeted on top of it.

.. list-table:: Static drop
   :header-rows: 1
   :widths: 22 12 40 26

   * - Level
     - Share
     - Measured
     - Run
   * - ``tme_bank``
     - 1%
     - 0.139% ``VDD``, 0.205% ``VSS``
     - bank-route-8, signoff-4
   * - ``tme_delivery``
     - 1%
     - 0.151% ``VDD``, 0.146% ``VSS``
     - delivery-route-7, signoff-4
   * - ``tme_top``
     - 2%
     - 1.131% ``VDD`` (7.91 mV), 1.334% ``VSS`` (9.34 mV), both worst at the delivery
       partition's node
     - top-route-13, signoff-6

The drop analyses use the macro powers of the specification (4 mW per 64x256, 5 mW per 256x128
and 2 mW per 128x64 SRAM) and the workload's activity, so they are estimates. The sign-off command's
analysis of the top takes each partition as one node, so the drop inside a partition comes on top
of the top's figure at its node. Power on the workload at TT, an estimate, is 60.9 mW a bank and
54.3 mW for the delivery partition (signoff-4), and 332.9 mW for the whole top, of which 314.5 mW
are the SRAMs' Liberty figures (signoff-6).

Host duties
-----------

The host must keep the rules below. Each is specified in the section given, which is what a
verification of the host side should be written from.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Duty
     - Where it is specified
   * - Put the host's count of unexpected notifications into every posting, counting every
       notification that the host has accepted, and make the posting within 2^15 notifications of
       taking the count. A count that misses more than 16 starts a flush, and at one one-flit
       unexpected message a cycle one missing accepted notification did so, as measured by the
       top bench.
     - Posting in :doc:`interface`, and Unexpected count and Throughput in :doc:`specification`
   * - Count the postings returned with status 3, 4 or 5, and once the host has matched what it
       can, write that count to OVF_CLEAR, which ends the overflow state, and post the returned
       postings that it still holds again, oldest first, ahead of new receives. Until a clear is
       accepted, every posting is returned.
     - Set occupancy and the overflow state in :doc:`specification`, and Requests that meet and
       Host duties and open cases in :doc:`interface`
   * - Configure the unexpected-payload ring (base, size, enable) while it is disabled, and
       advance RING_RDPTR as lines are read
     - Unexpected-payload ring and Configuration in :doc:`interface`
   * - After a flush, wait for the status 6 completion and match the waiting notifications before
       the clear
     - Host duties and open cases in :doc:`interface`, and Flush in :doc:`specification`
   * - Order returned postings by sequence number, and match notifications in the order received
     - Order of completions and notifications in :doc:`interface`
   * - At a core reset, drop waiting notifications and held returns, restart both counts, and
       write 0 to RING_RDPTR while ``rst_n`` is low, since the write pointer restarts at 0
     - Host duties and open cases in :doc:`interface`
   * - Spread wildcard postings of one context, which the engine returns when they come more
       often than one every five cycles while headers consume them
     - Host duties and open cases in :doc:`interface`, where it is listed as open

Estimates
---------

The kit times its SRAM macros at the typical corner only, so their arcs carry a 10% derate at
every corner, and every timing figure above that includes a path through or into an SRAM is an
estimate. That covers the partitions' timing, flat timing and the clock latencies that end at SRAM
clock pins. The top's own timing in the flow and in the sign-off command uses the partitions'
timing views (Liberty abstracts) and their LEF abstracts, so it leaves out the paths inside the
partitions, which flat timing covers. The static drop and power figures rest on estimated macro
powers. The pin positions, the die and the tap arrivals are read from the layout and are not
estimates.

Make targets
------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - Work
   * - ``make ci``
     - The CI run: the design-file check, the design and bench checks of every level's release
       1.1 configuration on the patched copy through the sign-off command (``--only
       lock,design,bench``), the flow of ``tme_bank`` through detailed
       placement with its constraint, macro and supply checks and their planted faults,
       equivalence of that netlist with the RTL, the early sign-off of every level, and the
       floorplan check with its planted faults. Every step runs, and the last line counts the
       passed and failed steps. ``MUTANTS=1`` adds the mutation step.
   * - ``make signoff``
     - Rebuilds every level of release 1.0 to GDS, applies the ECOs of release 1.1 (``make
       eco-release``) and builds its hand-off views, runs the full sign-off command with the
       configurations of release 1.1 (``tme_bank_eco1``, ``tme_delivery``, ``tme_top_eco1``) on the
       two partitions side by side and then on the top alone, then the project's own checks, flat
       timing in both modes and the clock targets, each with the cases it must fail on. From a clean checkout
       it took 1 h 51 min with the release bars (runs/signoff-5.rst), and the top's run takes
       eight jobs: the machine's memory in use, sampled every 30 s, peaked at 24.6 GB in the
       top's recorded run of signoff-6, and a run at ten jobs once needed 47.6 GB of 48.
   * - ``make views``, ``make handoff``
     - Builds the hand-off views of release 1.1 in build/views, as listed below.
   * - ``make eco-release``, ``make eco-bench-check``
     - The ECOs of release 1.1 on the routed databases of release 1.0, with their views and the
       top's GDS; and the counter cases of the patched benches, each seen to fail on the release
       1.0 RTL and to pass on the patch. ``make eco-source`` writes the patched copy of the RTL,
       benches and design files to build/eco1/source, and ``make simulate-source`` runs every run
       of its design files.
   * - ``make picture-release``
     - Draws the merged top of release 1.1 from its GDS (``flow/picture_merged.py``).
   * - ``make flat-timing check-clock-targets``
     - Flat timing of the routed levels in the ``func`` and ``shift`` modes at both corners
       (``scripts/flat_timing.tcl``), each summary checked by ``scripts/check_flat_timing.tcl``,
       and the clock and hold-cell targets checked on the ``func`` summaries. The summaries give
       the worst and total setup and hold slack, and the worst setup and hold slack of the paths
       into and out of each partition instance, from and to the top's ports included.
       ``make flat-timing-cases`` runs the summary check on the bad summaries of tests/cases/.
   * - ``make project-checks``
     - The project's own checks beside the sign-off command: the scan shift simulation of every
       chain, the four-state simulation of the top's RTL through both resets, the hold-cell and
       SLVT shares, the channel widths, the latency, and the check that no path on the top's
       synthesized netlist runs from ``presetn`` to an input port's ready or to the accept behind
       it (``scripts/check_reset_paths.tcl``). ``make project-check-cases`` runs each
       check, the pin table's generator included, on its bad cases in tests/cases/, where each
       must fail.
   * - ``make pin-table PIN_TABLE_RUN=NAME``
     - Writes :doc:`pins` from the routed top's final DEF, naming the run that made it.
   * - ``make picture-routed-tme_top``
     - Draws the routed top for the documents (``flow/picture_routed.tcl``, then scaled to 900
       pixels). ``make picture-LEVEL`` draws a placed level.
   * - ``make hot-sets``
     - Runs the bank design bench's three_sets, four_sets, five_sets and hot_sets runs with seeds
       1 to 8 in the four-state simulator and prints the range of inserts and lookups per 1000
       cycles of each; it fails when a run falls under its floor of inserts.
   * - ``make model``
     - Runs the two protocol models and their nine planted-fault variants (outside CI). It needs
       the Debian package ``rumur`` and a C compiler, and took 831 s with 4 threads.

Further targets build one level's stages: ``synth-<level>``, ``place-<level>``,
``route-<level>``, ``views-<partition>`` (the partition's timing view for each corner),
``equivalence-<level>`` and ``early-<level>``.

Hand-off views
--------------

``make views`` builds the views from a clean checkout and the installed tools into build/views,
one folder a level. None of them is kept in the repository. ``make signoff`` builds them as its
first step, and did so in the release runs of signoff-5 and signoff-6 from bank-route-8,
delivery-route-7 and top-route-13.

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
     - ``tme_top_slow.lib``, ``tme_top_typical.lib`` and ``tme_top_fast.lib``: timing models of
       the routed top, each written in a session with that corner alone, from an SDC without
       driving cells.
   * - Netlist
     - ``tme_top.v``: routed Verilog netlist of the top, with the partitions as instances.
   * - DEF
     - ``tme_top.def``: the routed top.
   * - SPEF
     - ``tme_top_slow.spef``, ``tme_top_typical.spef`` and ``tme_top_fast.spef``: parasitics
       extracted from the routed top. The kit's extraction rules hold one corner, so the three
       files are one extraction under each corner's name.
   * - SDC
     - ``tme_top_func.sdc``, ``tme_top_shift.sdc``, ``tme_top.sdc`` and ``tme_derates.sdc`` from
       constraints/.

The same files are written for each partition, from the layouts of release 1.1: the bank's and the
top's ECO layouts in build/eco1 and the delivery partition's of release 1.0. The sign-off
command's results for each level are in runs/signoff-6.rst (release 1.0) and runs/eco-1.rst
(release 1.1), and runs/runs.csv is the table of the layout runs.
