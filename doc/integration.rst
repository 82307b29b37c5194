Integration notes
=================

Greeneye-TME (``tme_top``) is a hard block of 557.712 x 371.520 um (207,201 um2) in ASAP7, with
its long edge to the south (top-route-23). It sits between the receive pipeline, which drives its
payload and header ports, and the host interface, which drives its posting port and takes its
host writes, completions and unexpected notifications. What is seen at the ports and registers is
specified in :doc:`interface`, and the matching rules in :doc:`specification`.

The block holds four match banks (``tme_bank``, 192.672 x 173.880 um each, bank-route-9) in its
corners, the delivery partition (``tme_delivery``, 148.608 x 167.940 um, delivery-route-8) at the
south of the centre column, and the top's own logic with its three SRAMs north of it. The layouts
of release 1.6 are built from the RTL and scripts of commit 10c08b3.

.. figure:: images/tme_top_routed.png
   :width: 100%

   The routed top of top-route-23 (release 1.6), drawn by ``flow/picture_routed.tcl`` (``make
   picture-routed-tme_top``). The partitions are drawn as outlines with the top's wires over
   them. The supply grid, fill cells and vias are left out. The top's signal wires cover most of
   its own cells.

The figures below come from the runs named with them. Timing is given at the slow corner
(SS, 0.63 V, 100 C) and the fast corner (FF), with 5% OCV and 30 ps of setup and 10 ps of hold
uncertainty. The sign-off command's figures of release 1.6, listed below, come from its release
run (runs/signoff-14.rst), which signed off every level; the partitions' layouts are those of
release 1.5 and gave the same figures. Figures below marked release 1.0's or 1.1's come from
earlier runs. Open items are listed in the README's Status
section and in ``signoff/pending``.

.. list-table:: Sign-off command, release 1.6
   :header-rows: 1
   :widths: 18 14 14 14 14 26

   * - Level
     - Setup, SS
     - Hold, FF
     - Static drop
     - Power, TT
     - Run
   * - ``tme_bank``
     - +33.8 ps
     - +9.9 ps
     - 0.18%
     - 61.3 mW
     - signoff-14
   * - ``tme_delivery``
     - +18.0 ps
     - +11.4 ps
     - 0.15%
     - 54.3 mW
     - signoff-14
   * - ``tme_top``
     - +43.6 ps
     - +7.5 ps
     - 1.35%
     - 336.2 mW
     - signoff-14

Release 1.6
-----------

Release 1.6 mends two faults of release 1.5 in the wildcard table's lookup holds. A posting beside
a stored entry needs a read and then a write of its word, and the holds now free two cycles in four
for such postings, so while they are served under lookups in every cycle, headers lose two cycles
in four and are accepted at 500 per 1000 cycles. The holds for postings start only once the
queue's head posting has waited 8 cycles while three or more postings wait, or 32 cycles alone, so
where the lookups leave free cycles no header is lost. The rules are given in Throughput in
:doc:`specification`, and runs/faults-5.rst gives the tests, which fail on release 1.5 and pass on
1.6.

Only the top's RTL changed, and only the top is laid out again (top-route-23). The block's ports,
registers, die and pin positions are those of release 1.5. The ECO scripts and patches of release
1.1 (eco/, ``flow/eco_*.tcl``, ``scripts/eco_*.py``, ``signoff/*_eco1.toml``) stay in the tree
outside the build and run with the Makefile of commit 31aa62d (tag ``v1.1``).

Pins
----

Every signal pin is a 0.024 x 0.084 um shape on M5 at the die edge. The 1,806 wide-port pins
stand on the south edge from x = 18.924 to 538.764 um at a pitch of 0.288 um (six M5 tracks),
and the 137 clock, reset, APB and scan pins at the middle of the north edge from x = 264.444 to
290.556 um at a pitch of 0.192 um (four M5 tracks). Every bus runs LSB first, from west to east.
The order of every bus and single pin with its x range is generated from the final DEF of
top-route-23 in :doc:`pins`.

.. list-table:: South edge, west to east (top-route-23)
   :header-rows: 1
   :widths: 20 48 10 22

   * - Interface
     - Pins in order
     - Count
     - x range (um)
   * - Payload in
     - ``pay_data[0..511]``, ``pay_valid``, ``pay_last``, ``pay_ready``
     - 515
     - 18.924 to 166.956
   * - Header in
     - ``hdr_valid``, ``hdr_data[0..127]``, ``hdr_ready``
     - 130
     - 167.244 to 204.396
   * - Unexpected out
     - ``unx_valid``, ``unx_data[0..127]``, ``unx_ready``
     - 130
     - 204.684 to 241.836
   * - Posting in
     - ``post_valid``, ``post_data[0..255]``, ``post_ready``
     - 258
     - 242.124 to 316.140
   * - Completion out
     - ``cpl_valid``, ``cpl_data[0..127]``, ``cpl_ready``
     - 130
     - 316.428 to 353.580
   * - Host write out
     - ``hwr_valid``, ``hwr_last``, ``hwr_ready``, ``hwr_data[0..511]``, ``hwr_addr[0..63]``,
       ``hwr_strb[0..63]``
     - 643
     - 353.868 to 538.764

.. list-table:: North edge, west to east (top-route-23)
   :header-rows: 1
   :widths: 40 10 50

   * - Pins in order
     - Count
     - x range (um)
   * - ``scan_in[0..24]``, ``scan_en``
     - 26
     - 264.444 to 269.244
   * - ``apb_paddr[0..11]``, ``apb_pwdata[0..31]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 47
     - 269.436 to 278.268
   * - ``pclk``, ``presetn``, ``clk``, ``rst_n``
     - 4
     - 278.460 to 279.036
   * - ``apb_prdata[0..31]``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``
     - 35
     - 279.228 to 285.756
   * - ``scan_out[0..24]``
     - 25
     - 285.948 to 290.556

The payload pins lie under ``u_bank0`` and the host-write pins under ``u_bank2``. The top routes
signals on M1 to M7 and crosses the partitions on M6 and M7, and M8 and M9 carry its supply grid,
so the block uses every routing layer from M1 to M9.

Clocks
------

``clk`` enters at x = 278.844 um on the north edge, on the M5 track nearest the die's middle
(278.856 um), and ``pclk`` two pins west of it at x = 278.460 um. ``clk`` drives a buffered H-tree
on M6 and M7, built by ``flow/htree.tcl``, with one tap on the clock pin of each partition and a
sixth leaf (``htree_top``) that drives the tree of the top's own registers. Each partition builds
its own tree to a common latency of 330 ps at the slow corner.

.. list-table:: Tap arrivals from ``clk``, extracted (top-route-23, htree_taps_6_final.txt)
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
     - 185.2
     - 211.2
     - 198.2
     - 119.0
     - 135.4
     - 127.2
   * - ``u_bank1/clk``
     - 184.1
     - 209.9
     - 197.0
     - 117.8
     - 134.1
     - 126.0
   * - ``u_bank2/clk``
     - 184.2
     - 210.1
     - 197.2
     - 118.0
     - 134.4
     - 126.2
   * - ``u_bank3/clk``
     - 183.7
     - 209.5
     - 196.6
     - 117.5
     - 133.9
     - 125.7
   * - ``u_delivery/clk``
     - 182.3
     - 208.0
     - 195.1
     - 117.1
     - 133.5
     - 125.3
   * - ``htree_top/Y`` (top registers)
     - 186.4
     - 212.6
     - 199.5
     - 117.8
     - 134.2
     - 126.0

Early and late arrivals carry the 5% derates. The means of the six taps lie within 4.4 ps at the
slow corner and 1.9 ps at the fast one, against the limit of 20 ps.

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
     - 575.59 ps
     - 363.31 ps
     - flat timing on top-route-23
   * - Skew, spread of register arrivals midway between early and late
     - 100 ps
     - 66.8 ps (471.3 to 538.1)
     - 47.4 ps (293.2 to 340.6)
     - flat timing on top-route-23
   * - Top's own registers, mean arrival
     -
     - 484.9 ps
     - 304.3 ps
     - top-route-23
   * - ``pclk`` to APB registers, early to late
     -
     - 129.4 to 161.5 ps
     - 79.2 to 98.0 ps
     - flat timing on top-route-23

Flat timing counts 74,796 clock pins of both levels. The latest arrival is the clock pin of a
descriptor SRAM of ``u_bank0`` (``u_bank0/g_desc[0].u_sram.u_macro``) at the slow corner and of one
of its tag SRAMs (``u_bank0/g_tag[1].u_sram.u_macro``) at the fast corner, and the insertion delay
leaves 24.4 ps to its limit. With the derates counted as skew, from the earliest early to the latest
late arrival, the spread is 139.3 ps at the slow corner and 90.6 ps at the fast one. The top's
register trees are built under a skew limit of 53 ps (``clock_max_skew`` in
flow/settings_tme_top.tcl), since under 30 ps the tree builder's reserve for legalizing and routing
took up the whole limit on top-route-19 and it built the core tree 13 levels deep. Each SRAM clock
pin of the top hangs on the tree through a BUFx12f (``memory_clock_buffer``), since an SRAM clock
pin loads 25 fF. ``clk`` and ``pclk`` are asynchronous, and the block synchronizes every crossing
itself.

Interface budgets
-----------------

The constraints (``constraints/tme_top.sdc`` with ``tme_top_func.sdc`` or ``tme_top_shift.sdc``)
assume that every input, the clocks included, is driven by a ``BUFx4_ASAP7_75t_R`` port buffer of
the neighbouring block, and that every output drives 4 fF (a buffer input and the wire to it). A
neighbour with a weaker driver or a heavier load takes the difference from its own budget.

The budgets are input and output delays at the block's pins, counted from the mean clock arrival
at the block's registers (the constraint helper ``at_mean_arrival``), so the neighbour's registers
are taken to be clocked at that arrival too. Every minimum delay is 0 ps. The budget of an
interface also applies to its ``ready`` in the reverse direction. These are the budgets of the
hand-off SDC, of sign-off and of flat timing.

The top's layout stages time the core ports' budgets harder, by 50 ps for setup and 30 ps for
hold (``SDC_PORT_GUARD_LATE`` and ``SDC_PORT_GUARD_EARLY`` in ``constraints/tme_top.sdc``, set by
``flow/settings_tme_top.tcl`` and 0 when unset), because the register at the mean clock arrival
of both levels' registers, which flat timing takes, stood up to 53 ps slow and 36 ps fast from the
one that the top's own registers give. The repair round after routing (``flow/eco.tcl``) takes
out delay cells behind input ports whose setup slack is under a reserve, as long as their hold
keeps its margin.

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

In the ``shift`` mode both clocks run at 10 ns, every scan port has 3 ns outside the block, and
``scan_en`` is timed as a scan input instead of being held at 0. The other ports keep their
budgets. ``post_ready``, ``hdr_ready`` and ``pay_ready`` also fall from ``rst_n`` through a path
that is bounded to one core period (see Resets).

.. list-table:: Timing with these budgets
   :header-rows: 1
   :widths: 40 30 30

   * - Analysis
     - Setup, slow / fast
     - Hold, slow / fast
   * - Flat, both levels' netlists and parasitics (flat timing on top-route-23, with bank-route-9
       and delivery-route-8, ``make flat-timing``)
     - +15.1 / +221.8 ps
     - +28.3 / +10.0 ps
   * - Paths into or out of a partition, flat (same run)
     - at least +38.2 / +260.8 ps
     - at least +108.3 / +36.6 ps
   * - ``shift`` mode, flat (same run)
     - +2147.2 / +3082.9 ps
     - +28.3 / +10.0 ps
   * - Top with the partitions' timing views, flow, core port budgets 50 ps and 30 ps harder
       (top-route-23)
     - -0.4 / +188.5 ps
     - +30.3 / +4.3 ps
   * - ``shift`` mode, top with views, flow (top-route-23)
     - +4.66 / +5.07 ns
     - +30.3 / +0.7 ps
   * - Top with the partitions' timing views, sign-off command, release 1.0 (signoff-4,
       signoff-6)
     - +35.9 ps at SS
     - +9.3 ps at FF
   * - ``shift`` mode, top with views, sign-off command, release 1.0 (signoff-6), with
       ``scan_en`` held at 1
     - +4.62 ns at SS
     - +9.3 ps at FF

The worst flat setup path runs from ``post_data[132]`` into the posting register
``u_ingress.post_stage_desc[4]``. Of the partition boundaries, the least setup margin is on the
path from ``unx_ready`` into ``u_delivery``'s notification fields at the slow corner and the least
hold margin on the path from ``u_delivery`` to ``cpl_data[67]`` at the fast corner. In the
``shift`` mode the worst setup path ends at ``scan_out[15]`` at the slow corner and at
``scan_out[14]`` at the fast one, which the flow's own ``shift`` figures leave out. Against the
budgets made harder, the flow's worst setup path is the same, -0.45 ps from ``post_data[132]``
through four hold cells at the slow corner, and its worst hold path runs from ``hdr_data[61]``
into the header CRC register ``u_ingress.hdr_stage_crc[5]``, +4.26 ps at the fast corner. The
sign-off command, with its own reference register and the 10 ps hold uncertainty counted, gives
the top +7.46 ps of hold at FF, on ``scan_in[24]`` into an APB crossing register (signoff-14), and flat timing, which takes the budgets from the mean
arrival of both levels' registers, at least +10.0 ps. The flow and the sign-off command pick
different reference registers for the budgets, which moves the top's host-write outputs by a few
tens of ps between them (runs/closure-1.rst).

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
placement. ``scan_en`` is 0 in functional operation, where the ``func`` constraints hold it at 0
by case analysis. In the ``shift`` mode both clocks run at 100 MHz (10 ns), ``scan_en`` is 1 while
the chains shift, and a gated register shifts because every clock gate takes ``scan_en`` as its
test enable. The ``shift`` constraints of every level leave ``scan_en`` free and time it as an
input, so that any timer passes the clock through every clock gate and times every register, and
the paths from ``scan_en`` to ``scan_out``. ``make check-views-timed`` holds the hand-off views to
this. While ``scan_en`` is 0, ``scan_out[19:0]`` are 0.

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
     - 2,989 or 2,990 (bank-route-9)
   * - ``u_delivery``
     - 16 to 19
     - ``clk``
     - 4
     - 2,993 or 2,994 (delivery-route-8)
   * - Top, core domain
     - 20 to 23
     - ``clk``
     - 4
     - 3,738 or 3,739 (top-route-23)
   * - Top, APB domain
     - 24
     - ``pclk``
     - 1
     - 843 (top-route-23)

The scan shift simulation of ``make project-checks`` shifts a pattern through every chain of each
level's routed netlist, the top's with the partitions inside.

Supplies
--------

``VDD`` and ``VSS`` are the only supplies. The block's supply pins are its M9 straps, which run
north to south over the whole die height, 0.48 um wide. The M8 straps run east to west under them
at the same pitch and width and reach the east and west edges. The final DEF also gives the
ends of the M8 straps and of the edge rows' M1 and M2 rails at the east and west edges as pin
shapes (:doc:`pins`).

.. list-table:: Supply grid (flow/power.tcl, flow/settings_tme_top.tcl, pins from top-route-23)
   :header-rows: 1
   :widths: 14 28 58

   * - Layer
     - Width, pitch
     - Use
   * - M9
     - 0.48 um, 4.32 um a net
     - Supply pins. ``VSS`` at x = 2.160 + 4.32k um (129 straps), ``VDD`` at x = 4.320 + 4.32k
       um (129 straps).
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

.. list-table:: Static drop (release 1.0)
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
of the top's figure at its node. In release 1.0, power on the workload at TT, an estimate, was
60.9 mW a bank and 54.3 mW for the delivery partition (signoff-4), and 332.9 mW for the whole
top, of which 314.5 mW are the SRAMs' Liberty figures (signoff-6).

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
     - The CI run: the design-file check, the design and bench checks of every level's
       configuration through the sign-off command (``--only lock,design,bench``, with coverage
       and, unless ``MUTANTS=0``, mutants in the top's run), the flow of ``tme_bank`` through
       detailed placement with its constraint, macro and supply checks and their planted faults,
       equivalence of that netlist with the RTL, the early sign-off of every level, and the
       floorplan check with its planted faults. Every step runs, and the last line counts the
       passed and failed steps.
   * - ``make signoff``
     - Rebuilds every level to GDS, builds the hand-off views, runs the full sign-off command with
       each level's configuration (``tme_bank``, ``tme_delivery``, ``tme_top``) on the two
       partitions side by side and then on the top alone, then the project's own checks, flat
       timing in both modes and the clock targets, each with the cases it must fail on. In
       release 1.0 it took 1 h 51 min from a clean checkout with the release bars
       (runs/signoff-5.rst). The top's run takes eight jobs: the machine's memory in use, sampled
       every 30 s, peaked at 24.6 GB in the top's recorded run of release 1.0 (signoff-6), and a
       run at ten jobs once needed 47.6 GB of 48.
   * - ``make views``, ``make handoff``
     - Builds the hand-off views of release 1.6 in build/views, as listed below.
   * - ``make picture-release``
     - Draws the merged top of release 1.6 from its GDS (``flow/picture_merged.py``).
   * - ``make flat-timing check-clock-targets``
     - Flat timing of the routed levels in the ``func`` and ``shift`` modes at both corners
       (``scripts/flat_timing.tcl``), each summary checked by ``scripts/check_flat_timing.tcl``,
       and the clock and hold-cell targets checked on the ``func`` summaries. The summaries give
       the worst and total setup and hold slack, and the worst setup and hold slack of the paths
       into and out of each partition instance, from and to the top's ports included.
       ``make flat-timing-cases`` and ``make check-clock-target-cases`` run the checks on the bad
       summaries and limits of tests/cases/.
   * - ``make project-checks``
     - The project's own checks beside the sign-off command: the scan shift simulation of every
       chain, the four-state simulation of the top's RTL through both resets, the hold-cell and
       SLVT shares, the channel widths, the latency, every run of the top bench in the four-state
       simulator, ``check-views-timed`` and ``check-reset-paths``. ``make project-check-cases``
       runs each check, the pin table's generator included, on its bad cases in tests/cases/,
       where each must fail.
   * - ``make check-views-timed``
     - Reads each level's hand-off netlist and constraints of each mode from build/views in
       OpenSTA, a timer outside the flow, and fails on any endpoint that no clock times (unread
       input bits aside). Its case ``tests/cases/views_timed_scan_held.sdc``, the bank's ``shift``
       constraints with ``scan_en`` held at 1, must fail (``make check-views-timed-cases``).
   * - ``make check-reset-paths``
     - Checks the top's synthesized netlist (``scripts/check_reset_paths.tcl``): no path from
       ``presetn`` reaches ``post_ready``, ``hdr_ready`` or ``pay_ready`` or the accept behind
       each, each ready and its accept have the same source registers, and no path from
       ``presetn`` reaches the inputs of those registers. ``make check-reset-paths-cases`` runs it
       on the edited netlists of tests/cases/ and on a missing one, each of which must fail.
   * - ``make pin-table PIN_TABLE_RUN=NAME``
     - Writes :doc:`pins` from the routed top's final DEF, naming the run that made it.
   * - ``make picture-routed-tme_top``
     - Draws the routed top for the documents (``flow/picture_routed.tcl``, then scaled to 900
       pixels). ``make picture-LEVEL`` draws a placed level.
   * - ``make hot-sets``
     - Runs the bank design bench's three_sets, four_sets, five_sets and hot_sets runs with seeds
       1 to 8 in the four-state simulator and prints the range of inserts and lookups per 1000
       cycles of each figure line. A run fails under its floor of 250 inserts per 1000 cycles
       where no insert needs a read, else 125, and the target fails with it or on a log without
       figure lines.
   * - ``make simulate-source``
     - Runs every run of the bank's and the top's design files in the four-state simulator, from
       the checkout or from the source tree ``SOURCE_ROOT``, with one verdict line each.
   * - ``make model``
     - Runs the two protocol models and their nine planted-fault variants (outside CI). It needs
       the Debian package ``rumur`` and a C compiler, and took 831 s with 4 threads.

Further targets build one level's stages: ``synth-<level>``, ``place-<level>``,
``route-<level>``, ``views-<partition>`` (the partition's timing view for each corner),
``equivalence-<level>`` and ``early-<level>``.

Hand-off views
--------------

``make views`` builds the views from a clean checkout and the installed tools into build/views,
one folder a level, from each level's final layout in build/<level>/flow/final and its timing
views in build/blocks. None of them is kept in the repository. ``make signoff`` builds them as its
first step. The views of release 1.6 come from bank-route-9, delivery-route-8 and top-route-23.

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
       constraints/, with the budgets of Interface budgets (the layout's port guard is 0 unless
       its variables are set).

The same files are written for each partition. The sign-off command's results for each level are
in runs/signoff-6.rst (release 1.0) and runs/signoff-7.rst (release 1.1), and runs/runs.csv is
the table of the layout runs.
