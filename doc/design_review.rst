Design review
=============

The plan was reviewed before design work from the requirements and the plan alone, and again
after the architecture changed. Each row gives a failing case that the review showed,
its severity, the fix now in the design or the reason for none, and the test or run that covers
it. Bench runs are named by their plusargs.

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
     - ``+test=wildcard`` (same cycle and one cycle apart), message model
   * - R2
     - A wildcard receive posted every fourth cycle with headers on its tag every cycle. Headers
       waiting for an earlier header's bank verdict cut the rate to about 167 matches per 1000
       cycles and raised the latency to about 16 cycles.
     - serious
     - Headers never wait for one another. The bank holds its best match, and the final select
       takes headers in order with forwarding, consumes the older candidate and commits or
       releases the held entry.
     - pipeline model, ``+test=hotset`` (reports its match rate)
   * - R3
     - Headers of one context read one wildcard set every cycle while wildcard postings need a
       read and a write every fourth cycle, 1.5 accesses a cycle on a single-port SRAM. A
       same-key stream into one bank set does the same to a bank.
     - serious
     - Valid bits and key signatures in flip-flops, a write-through buffer of recently read sets,
       and write-only inserts into words whose other way is free.
     - ``+test=hotset`` (one context, and a same-key burst into one bank)
   * - R4
     - Eight postings fill a set, the ninth is returned, a header frees a way, and a tenth is
       stored. A later header matches the tenth although the host holds the older ninth. With
       40-bit sequence numbers, aging returned live receives after about 18 minutes.
     - serious
     - After the first overflow or aged return every posting is returned until the host clears
       the overflow state. Sequence numbers are 46 bits and entries age out after 2^44 postings.
     - ``+test=overflow`` (ninth bank posting, third wildcard posting), message model
   * - R5
     - ``rst_n`` alone clears the core's copy of the ring base while the APB half of the handshake
       is idle, and the next unexpected payload is written from base 0. ``presetn`` during a
       transfer lets the core capture a cleared value.
     - serious
     - Each reset is also synchronized into the other domain. The core takes a fresh
       configuration copy after either reset and stays not ready until it has it. The minimum
       reset length covers the other domain's synchronizer.
     - ``+test=reset_core``, ``+test=reset_apb`` (mid-traffic, each cycle of a transfer, access
       in the first cycle after)
   * - R6
     - A matched header of length 0 has no flit and no host write, so its completion never
       issues and every later completion waits behind it.
     - serious
     - A message of length 0 completes as soon as its verdict reaches the head. The flit count
       follows from the length, and a disagreeing ``pay_last`` gives a length error.
     - ``+test=lengths``
   * - R7
     - The scrubber reads a word, an insert writes the free way, and the scrubber's write-back
       restores the old word. The way returns with a stale key and the new descriptor.
     - serious
     - Every tag-word write goes through one read-modify-write unit per bank that holds the word
       from its read to its write.
     - ``+test=ecc`` (injection into a word while its other way is inserted), pipeline model
   * - R8
     - ``post_valid`` and the registered ``post_ready`` are both 1 when ``rst_n`` falls between
       edges. The host counts the posting as accepted, and the reset ingress register drops it.
     - serious
     - Each outgoing ready is gated by the raw resets as soon as they are asserted, on a bounded
       asynchronous path.
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_both`` (resets between edges with
       every input valid)
   * - R9
     - The notification was drawn leaving the top while the delivery partition wrote the ring, so
       it left about two cycles before its ring data.
     - serious
     - The delivery partition drives ``unx_`` from its south edge, in message order, after the
       message's last host write.
     - ``+test=ring``
   * - R10
     - SRAM inputs need about 50 ps of hold and a fast-corner scan flop gives about 38 ps. Five
       buffers an input make about 6,700 buffers in a bank, 13.9% of its cell area, over the 10%
       limit (estimate).
     - serious
     - SRAM clock pins hang on the register tree, hold repair at SRAM inputs may use the kit's
       delay cells, and partitions are sized with their hold buffers before the outline is frozen.
     - hold-buffer area script on every routed partition (runs/)
   * - Note
     - The eight-way oldest select through to the descriptor SRAM's setup was estimated at about
       1.0 ns at the slow corner in RVT (estimate).
     - none
     - Not a fault. The select may be split over two cycles or replaced by an age order in
       flip-flops.
     - placed timing at the slow corner of the trial netlist (runs/)
   * - R11
     - The host posts a receive while a matching header is still in flight. The header is ahead
       in the stream and leaves as unexpected. The posting stays stored, and that header never
       meets it.
     - serious
     - Open. Listed among the host's duties in the interface. The engine has no way to withdraw a
       stored posting.
     - ``+test=ordering`` (checks the stream-order outcome)
   * - R12
     - A set fills, but the full state is seen only after younger postings to other sets have
       already been stored, so they are stored ahead of a returned posting.
     - serious
     - The top keeps the occupancy of every set and decides storage or return at admission, in
       stream order.
     - ``+test=overflow``
   * - R13
     - Two headers with the same key follow each other. The first holds the oldest bank entry but
       takes an older wildcard posting, and the second, which skipped the held entry, gets a
       younger one.
     - serious
     - A held entry that the final select rejects goes into a pool that is offered to later
       headers of the same bank and key. The pool is drained, and its entries released, only while
       no header is in flight.
     - ``+test=ordering``, pipeline model
   * - R14
     - The host clears the overflow state while a return it has not yet seen is still queued. It
       then holds a posting older than ones stored after the clear.
     - serious
     - OVF_CLEAR carries the host's count of processed returns, and the engine accepts it only if
       the count equals its own count of decided returns.
     - ``+test=overflow`` (clear with a return in flight), message model
   * - R15
     - An aged return hands the host a posting that is older than postings still stored, and a
       later header consumes a younger stored posting first.
     - minor
     - Open, listed. It needs a posting left unmatched for 2^44 postings, about 19.5 hours at
       the full posting rate.
     - bank unit bench, which drives the current sequence number directly, since the top bench
       cannot reach 2^44 postings
   * - R16
     - Headers alternate between two sets of one bank, so its tag SRAMs are read every cycle and
       no insert reaches them. The pending-insert queue fills and every posting stops.
     - serious
     - Key signatures for each way, so that a lookup reads only words that may hit, and insert
       slots that the bank guarantees.
     - ``+test=hotset`` (two-set alternation, reports its posting rate)

Checked without a fault: partition and die areas, south-edge pin density (at most 4.8 pins per um
against 15.6 tracks per um on M7), M6 tracks over the side banks for the payload and host-write
buses, the syndrome stage, the port paths, the latency table, the H-tree insertion budget and the
IR split.
