Greeneye-TME specification
==========================

Greeneye-TME is the receive tag-matching engine of a 400 Gb/s HPC NIC. The host command block
posts receives, each with a 72-bit key, two wildcard bits and a buffer descriptor. Message headers
arrive from the receive pipeline, and each one consumes the oldest posted receive that matches it.
The engine then writes the message payload into the buffer that the posting described and reports
a completion. A header that finds no posting leaves as an unexpected notification, and its payload
goes into a ring in host memory.

The design runs at 1.0 GHz in ASAP7. It is built in two levels: four copies of the match-bank
partition ``tme_bank`` and one delivery partition ``tme_delivery`` under the top level
``tme_top``, which holds the wildcard table, dispatch, the final select and the APB registers. It
has about 120,000 placed cells and 31 SRAM macros. The port-level behaviour, field layouts and
registers are given in :doc:`interface`.

Matching
--------

Ordered stream
~~~~~~~~~~~~~~

Postings and headers are admitted into one ordered stream. A posting and a header accepted in the
same cycle are ordered with the posting first. Every rule below refers to this order and not to
the time at which a unit happens to process a request.

A header matches a stored posting when the contexts are equal, the sources are equal or the
posting's ``src_any`` bit is set, and the tags are equal or the posting's ``tag_any`` bit is set.
A posting with neither wildcard bit set therefore matches only headers with an equal key.

A header consumes the oldest matching posting that is ahead of it in the stream, is stored, and was
not consumed by a header ahead of it. If there is none, the header leaves as unexpected. A posting
is visible to every header behind it in the stream, including a header accepted in the cycle after
the posting or in the same cycle. Headers never wait for one another, so the rule holds while
several headers and postings are in flight in the pipeline at once.

Placement of postings
~~~~~~~~~~~~~~~~~~~~~

A posting with ``src_any`` or ``tag_any`` set is stored in the wildcard table at the top. Every
other posting goes to one of the four banks. The bank and set come from a CRC-8 of the key
(polynomial 0x07, initial value 0, no reflection, no final XOR, key fed from bit 71 down to bit
0). Bits 1:0 of the CRC select the bank and bits 7:2 the set, so equal keys always meet in one
set. The wildcard set is a fold of the context:
``context[15:10] ^ context[9:4] ^ {context[3:0], 2'b00}``.

Every header looks up its home bank (by the same hash) and the wildcard set of its context. The
final select at the top compares the bank's candidate with up to two wildcard candidates and
consumes the oldest.

Sequence numbers and aging
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top stamps each accepted posting with a 46-bit sequence number. The counter starts at 0 after a
core reset and advances by one for every accepted posting, including postings that are returned.
Ages are compared modulo 2^46.

The modulo compare is exact only while all stored postings lie within half the number range. The
patrol scrubber therefore returns every entry whose sequence number is 2^44 or more behind the
current counter, with completion status 4 (aged). At the full posting rate of one every fourth
cycle, 2^44 postings take about 19.5 hours, and the counter wraps after about 78 hours. The margin
of 2^44 postings between the aging threshold and the end of the exact range is the time that the
scrubber has to visit every entry.

Set occupancy and the overflow state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank set holds ``WAYS`` postings and a wildcard set holds 2. The top keeps the occupancy of each
of the 256 bank sets and 64 wildcard sets, counting stored postings, postings in flight and
entries held by headers in flight. The decision is made at the top, at admission, in stream order.

A posting whose set is full is not stored. It returns on the completion port with status 3, and
the engine enters the overflow state. In the overflow state every posting is returned with status
3, whatever its set, so no posting younger than a returned one is ever stored ahead of it. An aged
return (status 4) also sets the overflow state. An entry returned after an uncorrectable ECC error
(status 5) is counted with the returns but does not set the overflow state.

The overflow state is cleared only by a write of OVF_CLEAR that carries the host's count of
returned postings it has processed, modulo 2^16. The engine compares it with its own count of
postings it has decided to return (status 3, 4 and 5), which includes returns still queued in the
engine. The state is cleared only if the two counts are equal. Otherwise the write is refused and
``STATUS.clear_refused`` is set. The host can therefore never clear the state while a return that
it has not yet seen is on its way.

Postings that the host holds after an overflow return are younger than every stored posting,
because the overflow state stops storage until the host has matched them. A header that finds no
stored match leaves as unexpected, and the host matches it against those postings. Aged and ECC
returns can be older than postings still stored. This case is open and is listed among the host's
duties in the interface.

ECC and scrubbing
~~~~~~~~~~~~~~~~~

Every bank and wildcard entry is 120 data bits protected by 8 Hsiao SEC-DED check bits. A bank
entry holds the key in bits 71:0 and the sequence number in bits 117:72. A wildcard entry holds
the key, ``src_any`` in bit 72, ``tag_any`` in bit 73 and the sequence number in bits 119:74.

A lookup that reads a word with a single-bit error uses the corrected word, and the corrected word
is written back. A double-bit error invalidates the entry and returns its cookie with completion
status 5. The patrol scrubber uses tag-SRAM cycles that no lookup needs. It corrects single-bit
errors and returns aged entries. Entries held by a header in flight are neither scrubbed nor aged.

The tag SRAMs have no write mask and hold two ways in each word. Every write of a tag word (an
insert into a word whose other way is in use, an ECC write-back, a scrub write-back, an error
injection) therefore goes through one read-modify-write unit per bank that holds the word from its
read to its write. An insert into a word whose other way is free is written without a read.

Delivery
~~~~~~~~

The delivery partition receives one verdict for every header, in header order, and the returned
postings in the same stream. A matched verdict carries the descriptor. An unexpected verdict leads
to a copy of the payload into the unexpected-payload ring, whose base, size and read pointer are
APB registers. While the ring is disabled, or the message does not fit, the payload is discarded
and the notification says so.

Payload flits follow their headers in order. They are staged in SRAM until the message's verdict
reaches the head of the verdict queue, and pass straight through once it has. A message of length
0 has no flit. The aligner rotates each flit by the buffer offset (address bits 5:0) and merges
the carry into the next beat, with byte strobes on the first and last beats. Completions and
unexpected notifications leave in verdict order, each after its message's last host write has been
accepted, or as soon as its verdict reaches the head for a message without payload.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - Top ingress
     - Registered readies and ingress registers for postings and headers, admission into the
       stream, sequence counter, set occupancy, overflow state, insert and verdict credits.
   * - Top dispatch
     - CRC-8 hash, bank and set selection, lookup and insert port registers to the four banks.
   * - Wildcard unit
     - One 64x256 SRAM of entries and two 128x64 SRAMs of descriptors, valid bits and key
       signatures in flip-flops, a pending-insert queue, a write-through buffer of recently read
       sets, ECC, scrubber.
   * - Final select
     - Takes headers in order, compares the bank candidate, the wildcard candidates and the pool,
       consumes the oldest, forwards recent consumes to the headers behind, commits or releases
       held bank entries, issues verdicts and returns.
   * - APB registers
     - Register file in the APB domain, configuration and status handshakes, interrupt.
   * - Reset synchronizers
     - One for each reset in each domain, four in all.
   * - Match bank (four copies)
     - 64 sets of ``WAYS`` entries, valid, held and key-signature flip-flops, pending-insert queue
       of 8, write-through buffer of the last set read, oldest select, read-modify-write unit,
       scrubber, returns.
   * - Delivery
     - Verdict queue of 32, payload staging in two 512-bit SRAM pairs, aligner, host writes,
       ring pointer, completions and unexpected notifications.

Held entries and the pool
~~~~~~~~~~~~~~~~~~~~~~~~~

A bank marks the oldest match of each lookup as held rather than freeing it, and a later lookup
skips held entries. The final select then sends a commit, which frees the entry, or keeps the
entry in a pool of 8 when an older candidate won. A pool entry stays held in its bank and
is offered to every later header of the same bank and key, so a second header with the same key
still finds it. The pool is released to the banks only while no header is between the bank lookup
and the final select. When the pool holds 4 or more entries, or any entry while header ingress is
idle, the top stops admitting headers, waits until the pipeline is empty of headers, sends the
releases, waits until the banks have seen them and resumes. A held entry is therefore visible in
exactly one place at any time.

Pipeline
--------

A header accepted in cycle *a* (``hdr_valid`` and ``hdr_ready`` both 1) is captured at edge 1, the
clock edge at the end of cycle *a*. Edge *k* is the edge at the end of cycle *a + k - 1*. The bank
latency is fixed at 5 cycles, from ``req_lookup_valid`` to ``rsp_lookup_valid``, with no stall.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Edge
     - Unit
     - Register and work
   * - 1
     - top
     - Header ingress register.
   * - 2
     - top
     - Lookup port register to the home bank after the hash. The wildcard lookup is presented in
       cycle *a + 1*.
   * - 3
     - bank
     - Bank input port register.
   * - 4
     - bank
     - Set state and pending-insert queue searched. Tag SRAM read issued for the words that may
       hit and are not in the write-through buffer.
   * - 5
     - bank
     - Syndrome check and key compare on all ways.
   * - 6
     - bank
     - Oldest select, entry marked held, descriptor SRAM read issued.
   * - 7
     - bank
     - Descriptor in the response port register (``rsp_lookup_*`` valid in cycle *a + 7*).
   * - 8
     - top
     - Response register at the top. Wildcard result registered (valid in cycle *a + 8*).
   * - 9
     - top
     - Final select register. Wildcard descriptor read issued, consume presented in cycle *a + 9*.
   * - 10
     - top
     - Verdict port register (``dlv_*``).
   * - 11
     - delivery
     - Verdict register in the delivery partition.

The latency from header accept to the verdict register in the delivery partition is 11 cycles
without contention, against the specification's limit of 12. Every path between partitions starts
and ends at a port register (edges 2 to 3, 7 to 8 and 10 to 11), so the wires across the channels
get a whole cycle and no logic.

The bench measures the latency at the ports. For a matched message whose first payload flit was
accepted before its header, with ``hwr_ready`` held at 1 and no earlier message still in delivery,
the first cycle with ``hwr_valid`` for that message is cycle *a + 11 + DELIVERY_OUT*, where
``DELIVERY_OUT`` is the delivery partition's fixed number of cycles from its verdict register to
``hwr_valid`` (a package constant, at most 3).

If placed timing shows that the oldest select needs SLVT cells, it is split over two cycles or
replaced by an age order kept in flip-flops for each set, since inserts into a set arrive in
sequence order. The select from the tag compare through to the descriptor SRAM's setup was
estimated at about 1.0 ns at the slow corner in RVT (an estimate, since it rests on the typical-only
SRAM models).

Throughput
----------

The engine sustains one header lookup and one payload flit per cycle, with a posting every fourth
cycle. The reasons are as follows.

* Every header is looked up in one bank and in the wildcard unit, and neither ever stalls. The
  final select handles one header a cycle and resolves a later header's conflict with an earlier
  one by forwarding, so headers never wait for one another.
* A bank reads a tag SRAM only for a word that holds a valid, unheld way whose key signature equals
  the header's. The last set read is kept in a write-through buffer, so a burst of headers into one
  set reads the SRAMs once.
* An insert into a word whose other way is free is a single write. Inserts take the SRAM cycles
  that lookups leave, and each bank reserves insert slots so that one insert every fourth cycle
  drains from its pending-insert queue (depth 8) even while lookups arrive every cycle. A posting
  is visible to lookups from the queue until its tag word is written.
* The wildcard unit keeps each entry's valid bit and an 8-bit key signature in flip-flops, and its
  most recently read sets in a write-through buffer, so it reads its SRAM only for a likely hit
  outside that buffer.
* The staging SRAMs form two 512-bit pairs, with even flits in one and odd flits in the other, so
  one write and one read proceed each cycle. A one-flit buffer keeps the write and read pointers on
  different pairs.
* A message whose buffer is not 64-byte aligned needs one more host-write beat than it has flits.
  The flit rate of one a cycle is therefore specified for aligned buffers.

Header admission stops during a pool drain and when verdict credits, insert credits or wildcard
queue credits run out. The throughput figures hold for workloads in which drains are rare.

The workload run of the top bench prints ``FIGURE match_permille``, ``FIGURE flit_permille`` and
``FIGURE post_permille``, each the count per 1000 cycles in a steady-state window. The goals are
1000, 1000 and 250. The achieved figures are measured in runs/ (see the run table).

Memories
--------

All 31 SRAMs are single-port ASAP7 fakeram macros behind the project's wrappers
(``tme_sram_64x256``, ``tme_sram_256x128``, ``tme_sram_128x64``). The kit ships timing at the
typical corner only, so their arcs carry a 10% derate and every timing figure that rests on them
is an estimate. The kit ships no behavioural model for these macros, so the project has its own in
models/. All their pins lie on one edge, on M4.

.. list-table::
   :header-rows: 1
   :widths: 30 20 16 8 26

   * - Use
     - Macro
     - Size (um)
     - Count
     - Organization
   * - Bank entries
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 16
     - 4 a bank, ways 2i and 2i+1 in SRAM i, way 2i in bits 127:0
   * - Bank descriptors
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 8
     - 2 a bank, ways 0 to 3 in SRAM 0 and 4 to 7 in SRAM 1, address {set, way[1:0]}
   * - Wildcard entries
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1
     - both ways of a set in one word, way 0 in bits 127:0
   * - Wildcard descriptors
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 2
     - descriptor bits 63:0 in SRAM 0, 127:64 in SRAM 1, address {set, way}
   * - Payload staging
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 4
     - two 512-bit pairs, 128 flits

``WAYS`` is planned at 8 and accepted from 6 to 8 after trial synthesis, which gives 1,536 to 2,048
bank postings plus 128 wildcard postings. At 6 ways a bank needs three tag SRAMs instead of four.

The read access is about 240 ps from clock to data at the slow corner, and the SRAM inputs need
about 50 to 60 ps of hold (both estimates). The power figures for IR analysis are 4 mW per 64x256,
5 mW per 256x128 and 2 mW per 128x64 macro at full rate (estimates). That gives 26 mW for the
macros of a bank, 16 mW for the delivery partition, 8 mW at the top and 128 mW in all.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 56

   * - Port
     - SDC clock
     - Frequency
     - Notes
   * - ``clk``
     - ``core_clk``
     - 1.0 GHz
     - 512 Gb/s PCIe Gen5 x16 host rate over 512 bits. Uncertainty 30 ps setup, 10 ps hold.
   * - ``pclk``
     - ``apb_clk``
     - 100 MHz
     - Asynchronous to ``clk``. The APB interface is budgeted at 4.5 ns.

The design has two modes. In ``func``, ``scan_en`` is held at 0 by case analysis. In ``shift``,
both clocks run at 100 MHz (10 ns) under the same SDC names and ``scan_en`` is held at 1.

Every crossing between the two domains is a two-flop synchronizer (``tme_sync_bit``) or a
request/acknowledge handshake qualified by one. Each crossing is bounded by ``set_max_delay
-ignore_clock_latency`` of one core period. Configuration (ring base, size, enable, read pointer)
lives in the APB domain, and the core works from a copy that it takes through the handshake. The
core sends a status bundle of counters and state bits to the APB domain continuously.

Resets
------

Both resets are active low, asserted asynchronously and released through a three-stage
synchronizer in their own domain. Each is also synchronized into the other domain, so either reset
clears both halves of every handshake. Registers otherwise use synchronous reset, since no ASAP7
scan flop has an asynchronous reset. The partitions receive the top's synchronized core reset on
their ``rst_n`` port and register it once more before use.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Reset
     - Minimum low
     - Effect when asserted alone
   * - ``rst_n``
     - 200 ns
     - Clears the whole core domain: bank and wildcard tables, queues, the pool, counters, the
       overflow state, the returned count, the sequence counter and all delivery state. Postings
       held by the engine are lost, and messages in delivery are abandoned without completion.
       APB registers keep their values. After release the core takes a fresh copy of the
       configuration.
   * - ``presetn``
     - 200 ns
     - Clears the APB register file (configuration to its defaults, ring disabled) and both halves
       of the configuration and status handshakes. The core's tables, overflow state and counters
       are kept and messages in flight continue, but the core drops its configuration copy and
       takes the fresh default copy.

The minimum of 200 ns is 200 core cycles and 20 APB cycles. It covers the three-stage synchronizer
of the APB domain (at most 40 ns with the phase of ``pclk``), one configuration handshake round
trip (one APB cycle, three core cycles and three APB cycles, at most about 55 ns) and the 12-cycle
pipeline (12 ns), about 107 ns in all. Every register that a reset must clear has therefore seen
it before release.

``post_ready``, ``hdr_ready`` and ``pay_ready`` are each the AND of a registered ready with the raw
``rst_n`` and the raw ``presetn`` inputs, so they fall as soon as either reset is asserted and no
port accepts a transfer while the logic behind it is in reset. This asynchronous path is bounded by
``set_max_delay`` in the SDC. After release, all three stay low until the core holds a
configuration copy, at most 100 cycles of ``clk`` after the later release. ``apb_pready`` is 0
while the APB domain is in reset.

Scan
----

Scan chains stay inside one level and one clock domain and are stitched by placement. There are 25
chains, shifted at 100 MHz in the ``shift`` mode. Every chain is shifted end to end in simulation.
The scan outputs are tied to 0 in the RTL until the chains are stitched.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Level
     - Chains
     - ``scan_in`` and ``scan_out`` bits
   * - ``u_bank0`` to ``u_bank3``
     - 4 each
     - 4i to 4i+3 for bank i
   * - ``u_delivery``
     - 4
     - 16 to 19
   * - Top, core domain
     - 4
     - 20 to 23
   * - Top, APB domain
     - 1
     - 24

Floorplan
---------

Outline
~~~~~~~

The die is a rectangle of about 3:2 with its long edge to the south. Its size is fixed at RTL
freeze from the partitions' measured cell areas. Utilization is 54% in each partition, counting
standard cells, taps and macros over the partition's core area. The first estimate follows from
the macro sizes and the planned partition areas.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Partition
     - Macros
     - Macro area (um2)
     - Area (um2)
     - Cells and taps at 54% (um2)
   * - ``tme_bank``
     - 4 x 64x256, 2 x 256x128
     - 9,033
     - about 23,000
     - 3,387 (0.154 a cell for 22,000 cells)
   * - ``tme_delivery``
     - 4 x 64x256
     - 6,224
     - about 17,000
     - 2,956 (0.148 a cell for 20,000 cells)
   * - top region
     - 1 x 64x256, 2 x 128x64
     - 2,278
     - the remainder
     - 12,000 cells, no utilization target

The allowance per cell must cover the scan flops, the growth in timing repair and the hold buffers.
The cell areas of the trial netlists are measured in runs/ (see the run table), and the partition
sizes follow from them.

Two banks are stacked on each side with a 12 um row channel between them, and a 12 um strip along
the south edge holds the port buffers. A bank about 147 um tall and 157 um wide then gives a die
height of about 318 um. The centre column between the bank columns, with a 12 um channel on each side, is
about 138 um wide, which makes the die about 475 um by 318 um (about 151,000 um2, ratio 1.49). The
delivery partition, about 138 um by 123 um, sits at the south of the centre column, and the top
region, about 138 um by 170 um, north of it across a 12 um channel.

.. code-block:: text

                     north edge: clk, rst_n, pclk, presetn, apb_*, scan_*
     +------------------+-----------------+------------------+
     | u_bank1  (MX)    |   top region    | u_bank3  (R180)  |
     |          ports ->| wildcard table, |<- ports          |
     +------------------+ dispatch, select+------------------+  row channel, 12 um
     | u_bank0  (R0)    +-----------------+ u_bank2  (MY)    |
     |          ports ->|   u_delivery    |<- ports          |
     |                  |                 |                  |
     +------------------+-----------------+------------------+
       south: pay_ | hdr_ | unx_ | post_ | cpl_ | hwr_

The banks are mirrored copies on the same track grid: ``u_bank0`` in R0, ``u_bank1`` in MX,
``u_bank2`` in MY and ``u_bank3`` in R180. Channels between partitions are at most 12 um wide.
Macros sit at partition edges with their pin edges facing the logic, never facing another pin edge
across a narrow gap. Because the macro pins are on M4 on one edge, macros take only the R0, MX, MY
and R180 orientations.

South-edge pins
~~~~~~~~~~~~~~~

Every wide port sits on the south edge, in this order from west to east. Within an interface the
pins run ``valid``, then the other control bits, then each bus LSB first, then ``ready``, matching
the neighbouring receive-pipeline and host-interface blocks. The pins are on M7 (pitch 0.064 um,
15.6 tracks per um).

.. list-table::
   :header-rows: 1
   :widths: 20 56 12 12

   * - Interface
     - Pins, west to east
     - Count
     - Span (um)
   * - Payload in
     - ``pay_valid``, ``pay_last``, ``pay_data[0..511]``, ``pay_ready``
     - 515
     - 0 to 136
   * - Header in
     - ``hdr_valid``, ``hdr_data[0..127]``, ``hdr_ready``
     - 130
     - 136 to 170
   * - Unexpected out
     - ``unx_valid``, ``unx_data[0..127]``, ``unx_ready``
     - 130
     - 170 to 204
   * - Posting in
     - ``post_valid``, ``post_data[0..255]``, ``post_ready``
     - 258
     - 204 to 272
   * - Completion out
     - ``cpl_valid``, ``cpl_data[0..127]``, ``cpl_ready``
     - 130
     - 272 to 306
   * - Host write out
     - ``hwr_valid``, ``hwr_last``, ``hwr_addr[0..63]``, ``hwr_strb[0..63]``,
       ``hwr_data[0..511]``, ``hwr_ready``
     - 643
     - 306 to 475

The 1,806 pins spread evenly over the 475 um edge give 3.8 pins per um. The payload pins lie under
``u_bank0``, and the payload crosses it on M6 and M7 to the delivery partition's west edge. The
host-write pins lie under ``u_bank2``, which the host writes cross from the delivery partition's
east edge. The unexpected and completion pins lie under the delivery partition, which drives them
from its south edge. The header and posting buses cross the delivery partition on M6 and M7 to the
top region. Clocks, resets, APB and scan enter at the middle of the north edge.

Partition pins
~~~~~~~~~~~~~~

Each partition's pins face the centre column. A bank has about 770 signal pins, all on its inner
edge on M4 (20.8 tracks per um), near the row channel, so that all four bank interfaces meet the
top region. The delivery partition takes its verdicts and configuration on its north edge, the
payload on its west edge, host writes on its east edge, and completions and unexpected
notifications on its south edge.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Signals
     - Supply
   * - Partitions
     - M1 to M5
     - M1 and M2 rails, M5 straps, macro grids on M4 and M5
   * - Top
     - M1 to M7, crossing the partitions on M6 and M7
     - M8 and M9 straps, stacked vias to the partitions' M5 straps

Power grid
~~~~~~~~~~

Each partition has M1 and M2 followpin rails, M5 straps that are its supply pins, and macro grids
from M4 to M5. The top adds M8 and M9 straps with stacked vias down to the partitions' M5 straps
and to its own cells' rails. The static IR drop limit of 3% per rail is shared between the levels,
since their drops add: 1% within a partition (6.3 mV at 0.63 V) and 2% in the top (12.6 mV). The
macro powers above are used for the analysis, so the drop figures are estimates. The measured drop
at each level is in runs/ (see the run table).

Clock tree
----------

The core clock enters at the middle of the north edge and runs down the centre column to a
buffered H-tree on M6 and M7, routed with a non-default rule of double width and spacing. The tree
has one tap in each of the five partitions: at the midpoint of each bank's inner edge and at the
midpoint of the delivery partition's north edge. With the outline above, the four bank taps form
an H of about 161 um by 159 um centred near the south edge of the top region. The delivery tap
lies close to that centre, and its branch is matched to the bank branches in buffer count and wire
length. Buffers stand at mirrored positions on every branch. The top's own registers hang on a
sixth leaf, balanced to the same arrival.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Target
     - Limit
     - Corners
   * - Tap arrivals, spread
     - 20 ps
     - slow and fast
   * - Insertion delay, ``clk`` to any register
     - 600 ps
     - slow and fast
   * - Skew between any two registers
     - 100 ps
     - slow and fast

The banks and the delivery partition build their internal trees to one common target latency, so
the top need not skew a tap. The insertion budget is 300 ps from ``clk`` to a tap and 250 ps from a
tap to a register, which leaves 50 ps. Each partition keeps its registers within 40 ps of the
common target latency, so that the skew between registers of two partitions stays within 20 ps
plus 80 ps. SRAM clock pins hang on the register tree, not on a separate macro tree. Hold repair
at SRAM inputs may use the kit's delay cells, and the partitions are sized with their hold buffers
before the outline is frozen. The tap arrivals, insertion delay and skew are measured in runs/
(see the run table).

Partition port budgets
----------------------

Every path between partitions starts and ends at a port register. A cycle of 1000 ps, less 30 ps
of setup uncertainty, leaves 970 ps. A reserve of 50 ps (5% of the period) covers the 20 ps spread
of the tap arrivals and the 5% derate on the parts of the two clock branches that are not shared.
The remaining 920 ps are split between the driving side's clock-to-output, the wire across the
channel and the receiving side's path to its port register.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Path
     - Driving side (ps)
     - Wire (ps)
     - Receiving side (ps)
     - Reserve (ps)
     - Total (ps)
   * - bank to top, top to bank, top to delivery, delivery to top
     - 350
     - 220
     - 350
     - 50
     - 970
   * - die pin to delivery (``pay_valid``, ``pay_last``, ``pay_data``)
     - 400 outside
     - 220
     - 300
     - 50
     - 970
   * - delivery to die pin (``hwr_*``, ``cpl_*``, ``unx_*``)
     - 300
     - 170
     - 450 outside
     - 50
     - 970
   * - die pin to delivery (``hwr_ready``, ``cpl_ready``, ``unx_ready``)
     - 450 outside
     - 170
     - 300
     - 50
     - 970
   * - delivery to die pin (``pay_ready``, through the top's reset gating)
     - 300
     - 220
     - 400 outside
     - 50
     - 970

A partition's SDC gives each port the part of the cycle that lies outside it, against the mean
clock arrival at its registers. A port with a 350 ps share inside the partition therefore gets an
input or output delay of 970 - 350 = 620 ps, and a port with a 300 ps share gets 670 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Partition ports
     - Inside (ps)
     - Input delay (ps)
     - Output delay (ps)
   * - ``tme_bank``, all ``req_*`` and ``rsp_*`` ports and ``rst_n``
     - 350
     - 620
     - 620
   * - ``tme_delivery``, ``dlv_*``, ``cfg_*``, ``sts_*`` and ``rst_n``
     - 350
     - 620
     - 620
   * - ``tme_delivery``, ``pay_*``, ``hwr_*``, ``cpl_*`` and ``unx_*``
     - 300
     - 670
     - 670

The two sides' delays of a partition-to-partition path add to 620 + 620 = 1240 ps, which is 970 ps
plus the 220 ps wire and the 50 ps reserve, so a partition that meets its own budget cannot take
time from the other side. For hold on paths between partitions, outputs carry an output delay
``-min`` of -40 ps and inputs an input delay ``-min`` of 0 ps. The driving side then holds its
fastest clock-to-output at 40 ps or more, which covers the tap spread and the derate on the
unshared clock branches at the fast corner. Ports that face the die pins take the top's minimum
delays of 0 ps. In the ``shift`` mode every partition port has an input and
output delay of 3.0 ns against the 10 ns period. Flat timing across both levels with extracted
parasitics checks these budgets, and its slack is measured in runs/ (see the run table).

Protocol models
---------------

The ordering rules are model-checked before the RTL is written, at the smallest size at which
requests collide. The message model covers postings, headers, returns and the overflow clear. The
pipeline model follows one bank set, one wildcard set and the final select cycle by cycle, with
the held marks, the pool and its drain, forwarding, and one SRAM access a cycle shared between
lookups and the read-modify-write unit. ``make model`` runs them. Their results, what they leave
out and each counterexample's test are recorded in runs/ (see the run table).

Status
------

The RTL is not frozen. The outline is the first estimate above until the trial netlists have been
measured.
