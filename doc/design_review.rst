Design review
=============

The plan was reviewed before design work from the requirements and the plan alone, and again
after the architecture changed. Each row gives a failing case that the review showed, its
severity, the fix now in the design or the reason for none, and the test or run that covers it.
Rows R17 to R27 come from the review of the flush and clock gating. Rows M1 to M12 are faults that the project's own work found later: the protocol models, the
testbench, synthesis and the sign-off command's mutant check. Row E1 is the case that release 1.1
fixed by a functional ECO. Testbench runs are named by their ``+test`` value (tb/tme_tb_test.svh; the design file runs
reset_core and reset_apb as one run, resets, and near_key inside the ecc run),
unit benches by their file in tb/unit/, and layout runs by their record in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * -
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A wildcard posting and a matching header accepted in the same cycle. The header reads the
       wildcard set before the posting is written, leaves as unexpected, and the posting takes the
       next message.
     - serious
     - The wildcard unit keeps accepted but unwritten postings in a pending-insert queue that
       every lookup searches, as each bank does.
     - ordering (same cycle, one cycle apart, header first, for source, tag and both wildcards,
       and in one cycle 1 to 12 cycles after a consume in the same set), message model
   * - R2
     - A wildcard receive posted every fourth cycle with headers on its tag every cycle. Headers
       waiting for an earlier header's bank verdict cut the rate to about 167 matches per 1000
       cycles and raised the latency to about 16 cycles.
     - serious
     - Headers never wait for one another. The bank holds its best match, and the final select
       takes headers in order with forwarding, consumes the older candidate and commits or
       releases the held entry.
     - burst (any-source postings every fourth cycle over eight contexts, headers every cycle),
       ordering (consecutive headers, pool cases), workload (1000 matches per 1000 cycles),
       latency (14 cycles to the first host write), pipeline model. The case in one context is
       M3.
   * - R3
     - Headers of one context read one wildcard set every cycle while wildcard postings need a
       read and a write every fourth cycle, 1.5 accesses a cycle on a single-port SRAM. A
       same-key stream into one bank set does the same to a bank.
     - serious
     - Valid bits and key signatures in flip-flops, a write-through buffer of recently read sets,
       and write-only inserts into words whose other way is free. Where lookups still read the
       SRAM every cycle, a bank whose write has waited 8 cycles asks for a cycle without a lookup
       every fourth cycle, at the cost of one header cycle in four; the wildcard unit does so once
       its oldest posting has waited 8 cycles with three or more waiting (or a write-back or
       injection 8 cycles), and for postings beside stored entries, which need a read and a
       write, asks for two cycles in four (runs/faults-4.rst, runs/faults-5.rst).
     - burst (one key into one bank set, one context's headers every cycle on a set with a
       long-lived entry while wildcard postings go to other contexts, hot_set and
       wildcard_rotation: headers over four bank sets and over six and eight wildcard sets that
       every lookup reads, with postings into empty sets and beside stored entries;
       wildcard_free_cycles: no hold where the lookups leave the SRAM free cycles)
   * - R4
     - Eight postings fill a set, the ninth is returned, a header frees a way, and a tenth is
       stored. A later header matches the tenth although the host holds the older ninth. With
       40-bit sequence numbers, aging returned live receives after about 18 minutes.
     - serious
     - After the first overflow or aged return every posting is returned until the host clears
       the overflow state. Sequence numbers are 46 bits and entries age out after 2^44 postings.
     - overflow (ninth bank posting, third wildcard posting, matching headers after), message
       model
   * - R5
     - ``rst_n`` alone clears the core's copy of the ring base while the APB half of the handshake
       is idle, and the next unexpected payload is written from base 0. ``presetn`` during a
       transfer lets the core capture a cleared value.
     - serious
     - Each reset is also synchronized into the other domain. The core takes a fresh
       configuration copy after either reset, replaces it whole, and stays not ready until it has
       it. The minimum reset length covers the other domain's synchronizer.
     - reset_core, reset_apb, reset_both (each reset alone and together in mid-traffic, a reset at
       each core cycle 14 to 41 of a RING_BASE_LO write and its transfer, with a check of the ring
       address used afterwards), reset_both also from a random start state
       (``+verilator+rand+reset+2``), tme_apb_regs_tb.sv. reset_apb passes since commit 3842ac1
       (M7).
   * - R6
     - A matched header of length 0 has no flit and no host write, so its completion never
       issues and every later completion waits behind it.
     - serious
     - A message of length 0 completes as soon as its verdict reaches the head. The flit count
       follows from the length, and a disagreeing ``pay_last`` gives a length error.
     - payload (matched lengths 0 to 4096 on four offsets, unexpected length 0 with the ring
       enabled, disabled and full, ``pay_last`` one flit short and one flit long), burst
       (length 0 at full rate)
   * - R7
     - The scrubber reads a word, an insert writes the free way, and the scrubber's write-back
       restores the old word. The way returns with a stale key and the new descriptor.
     - serious
     - Every tag-word write goes through one read-modify-write unit per bank that holds the word
       from its read to its write.
     - ecc (single-bit injections into every way of a set while postings are inserted into it
       every 24 cycles, then all matched with their descriptors), pipeline model. Whether an
       injection and an insert met in one word is not visible at the ports.
   * - R8
     - ``post_valid`` and the registered ``post_ready`` are both 1 when ``rst_n`` falls between
       edges. The host counts the posting as accepted, and the reset ingress register drops it.
     - serious
     - Each outgoing ready is gated by the raw ``rst_n`` as soon as it is asserted, on a bounded
       asynchronous path. Under ``presetn`` alone the ready and its accept share one register.
     - reset_core, reset_apb, reset_both (every reset falls between edges with all three inputs
       valid, readies checked low at every edge of a core reset and 1 ps after ``rst_n`` falls,
       and from the stated edge after ``presetn`` falls, inputs valid in the first cycle after);
       ``make check-reset-paths``
   * - R9
     - The notification was drawn leaving the top while the delivery partition wrote the ring, so
       it left about two cycles before its ring data.
     - serious
     - The delivery partition drives ``unx_`` from its south edge, in verdict order, after the
       message's last host write was accepted.
     - every run (a completion or notification must rise after the last host write of its
       message was accepted), backpressure (output readies at 50%, stopped for 400 cycles, then
       20%, 80% and 30% on the three ports)
   * - R10
     - SRAM inputs need about 50 ps of hold and a fast-corner scan flop gives about 38 ps. Five
       buffers an input make about 6,700 buffers in a bank, 13.9% of its cell area, over the 10%
       limit (estimate).
     - serious
     - Each SRAM clock pin has a leaf buffer of its own on the register tree, hold repair at SRAM
       inputs may use the kit's delay cells, and partitions are sized with their hold buffers.
     - ``scripts/check_clock_targets.tcl`` on the routed levels: hold cells 0.73% (bank-route-5),
       2.06% (delivery-route-3), 1.12% (top-route-3)
   * - Note
     - The eight-way oldest select through to the descriptor SRAM's setup was estimated at about
       1.0 ns at the slow corner in RVT (estimate).
     - none
     - Not a fault. The bank keeps an age order in flip-flops for each set and registers the
       syndrome before the key compare.
     - bank-place-7 (-7.8 ps, within the placement target), bank-route-2 (+36.5 ps), bank-route-5
       (+39.1 ps), all on the typical-only SRAM models
   * - R11
     - The host posts a receive while a matching header is still in flight. The header is ahead
       in the stream and leaves as unexpected. The posting stays stored, and that header never
       meets it.
     - serious
     - Fixed. Every posting carries the host's count of unexpected notifications. A stored
       posting that missed an unexpected header that it matches, or more than 16, starts a flush
       at its place, which returns every stored posting and enters the overflow state (see
       Unexpected count and Flush in the specification).
     - ordering (a posting one and three cycles behind an unmatched header for its key, then
       matched by later headers), message model (key compare, status 6 completion, host's
       re-posting) and its messages_no_unexpected_count, messages_compare_no_wildcard,
       messages_consume_in_flush and messages_no_block variants
   * - R12
     - A set fills, but the full state is seen only after younger postings to other sets have
       already been stored, so they are stored ahead of a returned posting.
     - serious
     - The top keeps the occupancy of every set and decides storage or return at admission, in
       stream order.
     - overflow (a full set with a younger wildcard posting for the same key two cycles behind,
       the closest spacing that ``post_ready`` allows)
   * - R13
     - Two headers with the same key follow each other. The first holds the oldest bank entry but
       takes an older wildcard posting, and the second, which skipped the held entry, gets a
       younger one.
     - serious
     - A held entry that the final select rejects goes into a pool that is offered to later
       headers of the same bank and key. The pool is drained, and its entries released, only while
       no header is in flight.
     - ordering (pool cases), random (seeds 1, 5 and 11 against the reference model), pipeline
       model and its pipeline_plain_release variant
   * - R14
     - The host clears the overflow state while a return it has not yet seen is still queued. It
       then holds a posting older than ones stored after the clear.
     - serious
     - OVF_CLEAR carries the host's count of processed returns, and the engine accepts it only if
       the count equals its own count of decided returns.
     - overflow (a clear refused with a wrong count and with a returned completion held back by
       ``cpl_ready``, then accepted), message model and its messages_no_count variant
   * - R15
     - An aged return hands the host a posting that is older than postings still stored, and a
       later header consumes a younger stored posting first.
     - minor
     - Fixed. An aged entry starts a flush ahead of the next header decided. It stays
       matchable until then, and the flush returns every stored posting, so the host again holds
       the oldest ones.
     - tme_bank_unit_tb.sv aging case, which drives the current sequence number directly, and the
       message model's runs with aged entries (messages_aging with 3 receives and 2 headers,
       messages_one_header_aging with 4 receives and 1 header), whose flush ends with the status
       6 completion before the host posts its returns again, with the messages_scrub_returns
       variant. The testbench cannot reach 2^44 postings, and the model's runs with 3 headers, or
       with 4 receives and 2 headers, have no aged entry.
   * - R16
     - Headers alternate between two sets of one bank, so its tag SRAMs are read every cycle and
       no insert reaches them. The pending-insert queue fills and every posting stops.
     - serious
     - Key signatures for each way, so that a lookup reads only words that may hit, and a
       write-through buffer of the last three sets read, of which the least recently used is
       replaced. The descriptor SRAM is reserved only for a way whose key is equal or one bit off
       as read, since a reservation for every signature match kept queued descriptors from ever
       being written. The bank reserves no insert slot, and the lookup still wins every SRAM.
       Lookups that rotate over four or more occupied sets still read the SRAMs on every lookup
       and are open (79 to 191 inserts per 1000 cycles over seeds 1 to 8 with four sets, 108 to
       205 with five, in the bank design bench's four_sets and five_sets runs, make hot-sets, in
       the four-state simulator at commit 3fcbc68 and later). In synthesis (make synth-tme_bank) a
       buffer of four sets gave 44,707 cells, above the sign-off limit of 44,000, three gave
       42,445 and two 39,918.
     - burst (two_set_post_permille, 35 before commit a7a58cc and 250 since), tme_bank_unit_tb.sv
       two_sets case (the alternation and one of its sets alone, an insert every fourth cycle),
       throughput and same_key cases, tme_bank_tb.sv two_sets and three_sets runs (three sets: 70
       to 175 inserts per 1000 cycles over seeds 1 to 8 with the two-set buffer, 250 with the
       three-set buffer), and the buffer's assertions in tme_bank_lookup.sv in the simulator
   * - M1
     - In the pipeline model, with the set count decremented at the final select, a posting admitted
       right after reaches the bank before the commit that frees its way ("bank set count allows
       an insert but no way is free").
     - serious
     - A consume by a header accepted in cycle *a* frees its place for postings accepted in
       cycle *a + 9* or later, and the bank applies a commit before an insert of the same cycle.
     - pipeline model, tme_bank_unit_tb.sv commit_insert case, ordering (posting and header in
       one cycle 1 to 12 cycles after a consume)
   * - M2
     - In the pipeline model, a posting consumed while still in the pending-insert queue frees its
       way, a new posting takes it, and the stale queued write marks the way as written, so a
       lookup reads the old posting's tag word for the new owner.
     - serious
     - A commit of a way cancels any queued insert for that way.
     - pipeline model, tme_bank_unit_tb.sv cancel case, tme_wildcard_tb.sv (consumes of queued
       entries)
   * - M3
     - R2 in one context, with any-source postings every fourth cycle and headers on their tag
       every cycle. A posting keeps its place until nine cycles after its consuming header, so
       posting *k + 2* arrives while posting *k* still counts, the 2-way set is full and the
       posting is returned with status 3.
     - minor
     - None in the design, since the release cycle follows from M1. The specification states the
       limit of one wildcard posting every five cycles in one context, and the posting rate of one
       every fourth cycle holds for wildcard postings spread over several sets.
     - Not run as a passing case. The burst run spreads the postings over eight contexts, and runs
       the one-context headers with the postings in sixteen other contexts.
   * - M4
     - In synthesis, the top's own logic is about 53,700 cells against the 24,000 of its sign-off
       limit (12,000 planned), and each bank about 45,800 against 22,000. The two-set buffer of
       R16 took the bank to 51,505 cells (commit a7a58cc).
     - serious
     - Open. The outline was derived again from the synthesized partitions (top-place-2), and the
       top region holds the top (top-route-3 closes at +39.5 ps). ``WAYS`` stays at 8, since 6
       ways still gave 36,455 cells and a pending-insert queue that fell behind.
     - sign-off cell count (listed in signoff/pending), top-route-3
   * - M5
     - An ECC return (status 5), like an aged one, leaves the host holding a posting older than
       postings still stored, and it does not even set the overflow state.
     - minor
     - Fixed. An uncorrectable error starts a flush, ahead of the header whose lookup found it or
       of the next header decided, and the flush sets the overflow state.
     - ecc (returns with status 5, STATUS.overflow printed as a note and not checked), the message
       model's runs with uncorrectable errors (messages_ecc with 3 receives and 2 headers,
       messages_one_header_ecc with 4 receives and 1 header), in which an error found by the
       scrubber or a lookup starts a flush that ends with the status 6 completion, and the
       messages_scrub_returns and messages_consume_in_flush variants. The model's runs with 3
       headers, or with 4 receives and 2 headers, have no uncorrectable error.
   * - M6
     - In the testbench, a wildcard posting and its header in one cycle, 8 cycles after a consume
       in the same wildcard set. The top's forwarding filter took the new posting, which the
       wildcard unit had placed in the consumed way, for the consumed one, and the header left as
       unexpected.
     - serious
     - Fixed. The top filters only the consumes of the cycles after the lookup, and the wildcard
       unit hides a consume presented in its lookup's own cycle, which tme_wildcard_tb.sv requires.
     - ordering with ``+consume_gap_low=8 +consume_gap_high=8``, random with ``+seed=5`` and
       ``+seed=11``
   * - M7
     - In the testbench, ``presetn`` alone in mid-traffic. An unexpected message reserved in the
       ring under the old configuration, whose flits arrive after the readies return, is written
       at the default base (host address 0x0000_0000_0000_38c0) after the fresh copy has arrived.
     - serious
     - Fixed. The register file keeps the core copy until the fresh one replaces it whole, and
       ``STATUS.ring_full`` judges a discard by the configuration the delivery partition used. The
       delivery partition keeps its own copy of the ring enable, base and size for the reservation
       and every ring line address, and takes a new one only while no message holds reserved
       lines. It reserves lines when the engine takes the verdict at the head of the queue, where
       such a verdict waits while a change is pending. While ``cfg_valid`` is 0 nothing is
       reserved and a message is discarded with status 1.
     - reset_apb, which failed before commit 3842ac1 (seed 1, first wrong host write in cycle
       1119) and passes since (seeds 1, 2, 3, 5 and 11, and from a random start),
       tme_delivery_unit_tb.sv ring_change case
   * - M8
     - In the sign-off command's mutant check, which reads the RTL through Yosys, the top bench
       failed 10 of its 12 runs with no mutant on (burst from cycle 2256). The variable part-select
       write of a wildcard entry word in rtl/tme_wildcard.sv was written out as a part-select with
       a negative base, which the simulator reads differently from the RTL (way 1 left at 0).
     - serious
     - Fixed. The RTL writes the two halves of the word by a plain if/else with constant selects,
       and the emitted module has no variable part-select left. Function is unchanged.
     - mutant check of the top (baseline 12 of 12 runs pass after the fix, its result in runs/),
       tme_wildcard_tb.sv on the RTL and on the emitted module
   * - R17
     - A posting accepted between an unexpected header's admission and the host's receipt of its
       notification, on any key, mismatched its count, so nearly every unexpected header started
       a flush and the posting rate failed for workloads with unexpected messages.
     - serious
     - Fixed in the specification before its RTL. The final select keeps the keys of the last 16
       unexpected verdicts and flushes only if a missed header matches the posting or more than
       16 were missed.
     - ordering (16 missed with the 16th-last matching, 17 missed, missed headers with and without
       a match, a wildcard posting whose missed header differs in its wildcard fields),
       tme_top_unit_tb.sv window cases, message model
   * - R18
     - After a flush the overflow state lasted until the host had matched every returned receive,
       so one flush stopped storage for as long as a long-lived receive waited.
     - serious
     - After the status 6 completion the host clears the overflow state and posts its held
       returns again, oldest first, ahead of new receives. The tables are empty after a flush, so
       order is kept.
     - message model (re-posting host). Not run in the testbench.
   * - R19
     - A host built from the interface alone paired a notification that arrived ahead of its
       crossing posting's return with a later receive, and placed a status 5 return (sequence
       number 0) first in sequence order.
     - serious
     - The host's rules that the message model needed are in the interface: notifications in
       order, waits for open postings that could match, status 5 placed by cookie, sequence
       numbers compared modulo 2^46, the count taken when the receive is checked.
     - message model and its messages_no_block variant
   * - R20
     - The host waited for ``STATUS.flushing`` at 0 and ``RETURNED`` returns before matching marked
       notifications. A status bundle from before the flush, or a receive still on its way to the
       engine, let it match too early.
     - serious
     - A flush ends with a status 6 completion behind all of its returns, and the host waits for
       it. A receive that could match a waiting notification is held in the host.
     - ordering and ecc (one status 6 completion after every flush's returns). The message
       model does not cover the host's wait for the status 6 completion, since it finds no error
       in a host without the wait, or in one that reads a late status bundle instead, at any size
       checked (see Protocol models in the specification). The model's host holds back a receive that
       could match a waiting notification, a rule that the model's run at commit 5f7352f showed
       to be needed, but no variant in ``make model`` removes it.
   * - R21
     - The flush request could reach a bank in the cycle of the last header's commit, which the
       bank's contract excludes.
     - serious
     - The top sends the flush request at least one cycle after the last commit, release and
       injection sent to a table.
     - tme_top_unit_tb.sv flush cases. No check yet observes that cycle at the bank's ports.
   * - R22
     - Notifications accepted during the core reset, before ``unx_valid`` falls, were counted by
       the host but not by the engine, so every later posting mismatched.
     - serious
     - The host sets its counts to 0 at the release of ``rst_n`` and counts nothing accepted
       while it is low. It drops waiting notifications and held returns.
     - reset_core, reset_both (the bench's host count restarts at the reset)
   * - R23
     - The 16-bit count wraps, so a posting delayed by 2^16 unexpected notifications compares
       equal.
     - minor
     - The host makes each posting within 2^15 notifications of taking its count.
     - Not tested. The bench reaches about 3,600 unexpected headers.
   * - R24
     - Flush events close together (a posting behind a flush point, a request during a flush, a
       clear in the flush point's cycle, a flush over a full-set overflow) had no stated outcome.
     - minor
     - Each has a row in the interface's Requests that meet.
     - tme_top_unit_tb.sv (request during a flush, clear refused, postings through a flush's
       end). A clear in the flush point's cycle is not timed from the ports.
   * - R25
     - In the overflow state with a header every cycle, returns never got a verdict slot.
     - minor
     - Header admission stops while returns wait. The RTL counted the free stages wrongly (M9).
     - burst (postings returned at 200 per 1000 cycles under a header every cycle)
   * - R26
     - Registers loaded under a port's ready had a clock gate whose enable came from the die port,
       with too little of the cycle left.
     - minor
     - Such registers keep their enable multiplexers.
     - delivery partition's netlist (7 gates removed, 47 remain)
   * - R27
     - The specification still said that the scrubber returns aged entries, and that aged and
       ECC returns were open.
     - minor
     - Text corrected.
     - Read again after the correction.
   * - M9
     - In the testbench's burst run, postings returned at admission came out at 2 per 1000 cycles
       under a header every cycle. The return queue's count of free pipeline stages widened each
       inverted bit to four bits, so header admission never paused.
     - serious
     - Fixed. Each free stage is counted from a one-bit inverse.
     - burst (200 per 1000 since commit 8bdcc7a)
   * - M10
     - In the bank unit bench, a second corrected error found while one write-back waited was left
       to the scrubber, so a later second bit made the entry uncorrectable.
     - serious
     - Fixed. Up to four write-backs wait.
     - tme_bank_unit_tb.sv ecc_pair case, which failed before the fix
   * - M11
     - In the sign-off command's RTL check of the delivery partition, the gated queue and record
       entries were read as one memory with a clock for each entry, which it could not map.
     - serious
     - Fixed. The entries are packed arrays of registers. Function is unchanged.
     - sign-off rtl check of the delivery partition
   * - M12
     - The top bench's tests read the design's outputs through the virtual interface. The sign-off
       command's simulator wakes every reader of an interface member on each write to it, changed
       or not, and the routed netlist drives ``post_ready`` straight from the reset inputs, which
       the tests read too, so time 0 never settled and every gate-level, power and drop run of the
       top failed.
     - serious
     - Fixed in the bench: the tests read copies of the ten outputs in the bench package, written
       by one combinational process. Design unchanged.
     - all twelve top runs on the routed netlist, sign-off gatesim of top-route-13 (signoff-5)
   * - E1
     - A lookup corrects a single-bit error in the entry that it holds, and the entry is consumed
       before the write-back reads the word. The write-back finds the way free and counts nothing,
       so CNT_ECC_CORR under-counts the busiest entries, and the flush's returns of corrected
       entries were not counted either.
     - serious
     - Fixed in release 1.1 by a functional ECO on the routed bank (eco/tme_bank_counter.patch,
       runs/eco-1.rst): the held entry's way is marked in the write-back of its word, which counts
       it even when the entry is gone, and the flush counts the errors of the entries it returns.
       A correction that finds four write-backs waiting and none for its word is still left to the
       scrubber (doc/bank.rst, Corrected errors).
     - The counts run of the patched bank design bench and top bench (count_commit,
       count_two_ways, count_queue_full, count_scrub, count_flush_reset), each of which fails on
       the release 1.0 RTL and passes on the patch (``make eco-bench-check``, runs/eco-1.rst)

Checked without a fault: partition and die areas, south-edge pin density (at most 4.8 pins per um
against 15.6 tracks per um on M7), M6 tracks over the side banks for the payload and host-write
buses, the syndrome stage, the port paths, the latency table, the H-tree insertion budget and the
IR split. The areas and the outline were later derived again from the synthesized partitions
(M4).
