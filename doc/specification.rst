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
was planned at about 120,000 placed cells and has 31 SRAM macros. The synthesized levels are about
twice the planned size (see Cell counts). The port-level behaviour, field layouts and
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
patrol scrubber therefore starts a flush for every entry whose sequence number is 2^44 or more
behind the current counter, and the flush returns it with completion status 4 (aged). At the full posting rate of one every fourth
cycle, 2^44 postings take about 19.5 hours, and the counter wraps after about 78 hours. The margin
of 2^44 postings between the aging threshold and the end of the exact range is the time that the
scrubber has to visit every entry.

Set occupancy and the overflow state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank set holds ``WAYS`` postings and a wildcard set holds 2. The top keeps the occupancy of each
of the 256 bank sets and 64 wildcard sets, counting stored postings, postings in flight and
entries held by headers in flight. The decision is made at the top, at admission, in stream order.
Postings are accepted at least two cycles apart, because ``post_ready`` is 0 for one cycle after
every accepted posting, and each posting is counted before the next one is decided.

A place is freed later than the consume that empties it, so that an insert admitted after the
release never reaches a table before the commit or consume that freed its way. A consume by a
header accepted in cycle *a*, of a bank or a wildcard posting, frees its place for postings
accepted in cycle *a + 9* or later. A posting accepted earlier still finds the consumed posting
counted. An entry that a flush returns frees its place when its return is sent to the delivery
partition, in a cycle that carries no header verdict.

A posting whose set is full is not stored. It returns on the completion port with status 3, and
the engine enters the overflow state. In the overflow state every posting is returned with status
3, whatever its set, so no posting younger than a returned one is ever stored ahead of it. A flush
(see below) also enters the overflow state.

The overflow state is cleared only by a write of OVF_CLEAR that carries the host's count of
returned postings it has processed, modulo 2^16. The engine compares it with its own count of
postings it has decided to return (status 3, 4 and 5), which includes returns still queued in the
engine and a return decided in the cycle of the compare. The state is cleared only if the two
counts are equal and no flush is in progress. Otherwise the write is refused and
``STATUS.clear_refused`` is set. The bit is cleared by the next OVF_CLEAR that is accepted. The
host can therefore never clear the state while a return that it has not yet seen is on its way.

Postings that the host holds after an overflow return are younger than every stored posting,
because the overflow state stops storage until the host has cleared the state and posted them
again. A header that finds no
stored match leaves as unexpected, and the host matches it against those postings.

Unexpected count
~~~~~~~~~~~~~~~~

A header that is ahead of a posting in the stream never matches it, even when its unexpected
notification reaches the host after the posting was made. The host could then hold an unexpected
message that its stored posting should have taken. To detect this, every posting carries the
host's count of unexpected notifications taken into its matching since the release of the core
reset, modulo 2^16, in bits 89:74. The engine counts unexpected verdicts in the same way, and the
final select keeps the keys of the last 16 unexpected verdicts. Once every header ahead of a
stored posting in the stream has its verdict, the final select takes the difference *d* between
the number of unexpected verdicts ahead of the posting and the posting's count, modulo 2^16. These
are the unexpected headers ahead of the posting that the host had not seen.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - *d*
     - Outcome
   * - 0
     - The posting stays stored.
   * - 1 to 16
     - The posting is compared with the keys of the last *d* unexpected verdicts as it would match
       a header (contexts equal, sources equal or ``src_any``, tags equal or ``tag_any``). If one
       of them matches, a flush starts at the posting's place in the stream. Otherwise the posting
       stays stored.
   * - more than 16
     - A flush starts at the posting's place.

A flush so started returns the posting itself. A posting that is returned at admission, or that
lies after a flush point in the stream, is not compared, because it is returned anyway. The host
must make each posting within 2^15 unexpected notifications of taking its count, so that *d* is
never taken modulo 2^16 wrongly. A posting whose count misses more than 16 unexpected verdicts
ahead of it starts a flush whatever the keys. At one unexpected one-flit message a cycle the
engine's own latency from a header to its notification uses all 16, so the host must include in
each posting's count every notification that it has accepted.

Flush
~~~~~

A flush returns every stored posting to the host and enters the overflow state, so that the host
holds every posting that the engine has not matched and can keep posting order by itself. It
starts at a flush point in the stream, and no header after that point consumes a stored posting.
Three events start a flush.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Event
     - Flush point
   * - A stored posting whose unexpected count differs
     - The posting's place in the stream, once every header ahead of it has its verdict.
   * - An entry that the scrubber finds 2^44 or more postings behind the sequence counter
     - Ahead of the next header that the final select decides after the bank or wildcard unit
       raises its flush request. The entry stays stored, and a header ahead of the point can
       still consume it.
   * - An uncorrectable error in an entry, found by a lookup or by the scrubber
     - For a lookup, ahead of the header whose lookup found it. For the scrubber, as for an aged
       entry. An entry with an uncorrectable error never matches.

A flush runs in four steps.

#. At the flush point the overflow state is set, ``STATUS.flushing`` rises and ``hdr_ready``
   falls. Headers after the point that are already in flight get unexpected verdicts, with no
   consume, no commit and no release, and the pool is emptied. Their held bank entries stay
   stored and are returned in step 3.
#. Once no header is in flight, every posting sent to a table has reached it, and every commit,
   release and injection sent to a table has been presented to it, the top sends a flush request
   (``req_flush_valid``) to every bank and to the wildcard unit, at least one cycle after the last
   of them.
#. Each bank and the wildcard unit writes its pending inserts, then visits every set and returns
   every valid entry, held or not, through its return port. The status is 4 for an aged entry, 5
   for an entry with an uncorrectable error and 3 for any other, and each return carries the
   entry's sequence number (0 with status 5). The unit then clears its valid and held bits and
   signals that it is done.
#. The top merges these returns into the verdict stream like any return, counts them among the
   returned postings and frees their places. Once every unit is done and its last return has
   been sent to the delivery partition, the top sends one more returned verdict with status 6,
   cookie 0 and sequence number 0, which leaves as the completion that ends the flush. It is not
   counted among the returned postings. ``STATUS.flushing`` then falls and ``hdr_ready`` is
   released. The overflow state stays until an OVF_CLEAR is accepted.

Events close together are resolved as follows. A flush request that a unit raises while a flush
is in progress, up to two cycles after ``req_flush_valid``, is served by that flush. An OVF_CLEAR
that reaches the core in the cycle of a flush point is refused. A flush point marks the overflow
state as set by a flush, also when it was already set by a full set. Where the point of an event
found by the scrubber falls depends on the scrubber's pace and is free within one scrubber pass.
A flush of empty tables takes about 260 cycles, and of a full bank about 3,600 cycles, during
which ``hdr_ready`` is 0 (bank unit bench, full-bank flush case).

After a flush the tables are empty. Once the host has the status 6 completion and has matched
what it can, it clears the overflow state and posts again the returned postings that it still
holds, oldest first, ahead of any new receive. Posting order is kept, because no stored posting
is older than them.

Every unexpected verdict decided while a flush is in progress or while the overflow state that a
flush set is still set is marked in bit 124 of its notification. Such a header looked at no stored
posting. Because every return of the flush is ahead of the status 6 completion in the completion
stream, the host knows from that completion that it holds every posting that the flush returned,
and then matches the marked headers against them by sequence number (see the host's duties in
:doc:`interface`). The status bundle reaches the APB domain some cycles late, so
``STATUS.flushing`` alone cannot tell the host that a flush has ended.

Wildcard rate in one context
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A wildcard posting keeps its place in its 2-way set from its admission until nine cycles after the
header that consumes it was accepted, about ten cycles when that header follows the posting by
one cycle. One context therefore sustains one wildcard posting every five cycles. At one posting
every fourth cycle in one context, with headers on its tag every cycle, posting *k + 2* arrives
eight cycles after posting *k*, before posting *k*'s place is free. The set counts as full, that
posting is returned with status 3 and the overflow state is set. The rate of one posting every
fourth cycle therefore holds for wildcard postings spread over several wildcard sets, and the host
must send the wildcard postings of one context at most once every five cycles.

ECC and scrubbing
~~~~~~~~~~~~~~~~~

Every bank and wildcard entry is 120 data bits protected by 8 Hsiao SEC-DED check bits. A bank
entry holds the key in bits 71:0 and the sequence number in bits 117:72. A wildcard entry holds
the key, ``src_any`` in bit 72, ``tag_any`` in bit 73 and the sequence number in bits 119:74.

A lookup that reads a word with a single-bit error uses the corrected word, and the corrected word
is written back. CNT_ECC_CORR counts each corrected single-bit error once. A bank counts it when
the corrected word is written back, by a lookup's write-back or by the scrubber, when the entry
that a lookup corrected is consumed before its write-back, or when a flush returns the entry. The
wildcard unit counts it when the corrected word is kept for its write-back (see ECC counters in
:doc:`interface`). A double-bit error starts a flush (see Flush), and the entry stays stored
without matching until the flush returns its cookie with completion status 5. The patrol scrubber
uses tag-SRAM cycles that no lookup needs. It corrects single-bit errors, and raises its unit's
flush request for an aged entry or a double-bit error. Entries held by a header in flight are
neither scrubbed nor aged.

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
unexpected notifications are presented in verdict order, each after its message's last host write
has been accepted, or as soon as its verdict reaches the head for a message without a host write.
The two ports accept independently. Each port has an output register and a spare register
behind it: a record leaves the partition's record queue only while both spares are empty, so
``cpl_ready`` and ``unx_ready`` reach only the output registers, and a record held in a spare
keeps every later record back. A flit with ``pay_last`` ends its message early, a missing
``pay_last`` makes the partition drop flits up to the next one, and either gives a length error.
Ring space is reserved when the engine takes an unexpected verdict at the head of the verdict
queue. The partition keeps its own copy of the ring enable, base and size, and uses it for the
reservation and for every ring line address of the message. The interface gives these rules in
full.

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
       of 8, write-through buffer of the last three sets read, oldest select, read-modify-write unit,
       scrubber, returns.
   * - Delivery
     - Verdict queue of 32, payload staging in two 512-bit SRAM pairs, aligner, host writes,
       ring configuration copy and pointer, completions and unexpected notifications.

Held entries and the pool
~~~~~~~~~~~~~~~~~~~~~~~~~

A bank marks the oldest match of each lookup as held rather than freeing it, and a later lookup
skips held entries. The final select then sends a commit, which frees the entry, or keeps the
entry in a pool of 8 when an older candidate won. A pool entry stays held in its bank and is
offered to every later header of the same bank and key, so a second header with the same key
still finds it.

The pool is released to the banks only while no header is between the bank lookup and the final
select. A drain starts when the pool holds 4 or more entries, or any entry after 15 cycles in which
no header was accepted. The top then stops admitting headers, waits until the pipeline holds no
header, sends the releases one a cycle, and resumes when the pool is empty. A held entry is
therefore visible in exactly one place at any time.

Admission keeps the pool from overflowing before a drain can start. Only a header whose bank set
and wildcard set both hold postings can leave its bank entry in the pool, and a set also counts as
occupied while a posting is in flight. A header is admitted only while the pool entries, the
headers of that kind in flight and a reserve of three add up to at most 8. The reserve covers the
headers that the registered ready may still admit and a header that takes a pool entry and leaves
its own bank entry in the same cycle.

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

The latency is measured at the ports. ``DELIVERY_OUT`` = 3 (in ``tme_pkg``) is the delivery
partition's fixed number of cycles from its verdict register to ``hwr_valid``, through the message
context, the rotate register and the host write output register. For a matched message whose
first payload flit was accepted before its header, with ``hwr_ready`` held at
1 and no earlier message still in delivery, the first cycle with ``hwr_valid`` is cycle
*a + 11 + DELIVERY_OUT* = *a + 14*. The testbench's latency run measures 14 cycles for a bank
match and 14 for a wildcard match, and reports 11 cycles to the verdict register. The delivery
partition's unit bench measures the 3 cycles on its own.

The bank selects the oldest match from an age order that it keeps in flip-flops for each set,
since inserts into a set arrive in sequence order, and it registers the syndrome before the key
compare. With these the placed bank reached -7.8 ps at the slow corner, within the
placement target of 5% of the period (bank-place-7), and the routed bank closed with +36.5 ps
(bank-route-2) and, with the two-set buffer, +39.1 ps (bank-route-5). These figures rest on the
typical-only SRAM models and are estimates.

Throughput
----------

The engine sustains one header lookup and one payload flit per cycle, with a posting every fourth
cycle, except where lookups hold back the SRAM writes of the postings: there the posting rate
stands and one match a cycle is missed. While headers every cycle read the SRAM that a bank's or
the wildcard unit's writes need, the unit's lookup holds take one header cycle in four, so headers
are accepted at 750 per 1000 cycles (burst run, ``hot_set_header_permille`` for a bank and the
``wildcard_rotation`` case for the wildcard unit), and a bank's holds can cost more (below). Where
the wildcard unit's postings go beside stored entries, each needs a read and a write, and its
holds take two header cycles in four: headers are then accepted at 500 per 1000 cycles (the same
case with postings beside stored entries). The reasons are as follows.

* Every header is looked up in one bank and in the wildcard unit, and neither ever stalls. The
  final select handles one header a cycle and resolves a later header's conflict with an earlier
  one by forwarding, so headers never wait for one another.
* A bank reads a tag SRAM only for a word that holds a valid, unheld way whose key signature equals
  the header's. The last three sets read are kept in a write-through buffer, so headers into one
  set, or rotating over two or three sets, read the tag SRAMs once for each set. The least recently
  used set is replaced.
* An insert into a word whose other way is free is a single write, and an insert beside a stored
  entry needs a read and a write. A lookup wins the SRAMs, and inserts take the cycles that lookups
  leave. The descriptor SRAM is reserved only for a way whose key is equal to the header's or one
  bit off as read, so a signature match alone does not hold back a queued descriptor write. When
  lookups have held back a tag-SRAM access of the bank's read-modify-write unit, a descriptor write
  or the release of a written queue slot in 8 cycles running, the bank raises its lookup hold, the
  top keeps ``hdr_ready`` at 0 for one cycle, and the bank's lookup port is empty 4 cycles later,
  which frees every tag SRAM for the access. The bank then asks for every fourth cycle while its
  writes back up (see :doc:`bank`, Lookup hold). One insert every fourth cycle therefore drains
  from the pending-insert queue (depth 8) while lookups arrive every cycle, whatever sets they
  read, at a cost of one header cycle in four for the holds, and of further cycles while the
  postings that the holds delayed are in flight and fill the pool's reserve (see Held entries and
  the pool); inserts that each need a read drain at one every eighth cycle or faster when every
  lookup reads their SRAM. A posting is visible to lookups from the queue until its tag word is
  written.
* The wildcard unit keeps each entry's valid bit and an 8-bit key signature in flip-flops, and its
  two most recently read sets in a write-through buffer, so it reads its SRAM only for a likely hit
  outside that buffer and not in flight. A tag-wildcard entry's signature is its context's alone, so
  headers that rotate over more occupied wildcard sets than the buffer and the reads in flight cover
  read the SRAM in every cycle. A word corrected by a lookup or the scrubber waits in the buffer for
  its write-back. A write-back, a posting's entry write (and the read before it, for a posting
  beside a stored entry) and an injection take cycles that lookups leave. The unit's insert queue
  (depth 8) and its credits take postings whose writes wait, so a wait costs posting rate only once
  the queue falls behind. When a write-back or an injection has waited 8 cycles running, or the
  queue's head posting has waited 8 cycles for its entry word (its read and write together) while
  three or more postings wait for theirs, or 32 cycles alone, the unit raises its lookup hold, the
  top keeps ``hdr_ready`` at 0 for one cycle, and the unit's lookup stage is empty 4 cycles later,
  which frees the SRAM for the waiting access. The unit then raises the hold every fourth cycle, in
  the same cycles as the banks' holds, until no posting's entry word, write-back, injection or
  read-modify-write is left, so where a bank and the unit both hold, one cycle without a header
  serves both. While the queue's head is a posting beside a stored entry, an injection waits or a
  read-modify-write is under way, the unit also raises the hold in the cycle after, since such an
  access needs a read and then a write: one word's write takes the first cycle freed and the next
  word's read the second. A write-back refused while the holds run, and one that waits while both
  buffered words wait, goes ahead of postings' writes, so the buffer is free again for the lookups'
  words. One wildcard posting every fourth cycle therefore gets through whatever wildcard sets the
  headers read, at a cost of one header cycle in four while the holds run, or two for postings
  beside stored entries. A scrub read asks for no hold.
* The staging SRAMs form two 512-bit pairs, with even flits in one and odd flits in the other, so
  one write and one read proceed each cycle. A one-flit buffer keeps the write and read pointers on
  different pairs.
* A message whose buffer is not 64-byte aligned needs one more host-write beat than it has flits.
  The flit rate of one a cycle is therefore specified for aligned buffers.

Header admission stops during a pool drain and a flush, when verdict credits, insert credits or
wildcard queue credits run out, while returns wait for cycles without a header verdict, while the
pool's entries, the headers in flight that may add one and the pool's reserve fill the pool, in
one cycle in four while a bank's tag writes or the wildcard unit's writes wait for their
lookups, and in two cycles in four while the wildcard unit serves postings beside stored entries
or an injection under its holds. The throughput figures hold for
workloads in which drains are rare. The posting rate also needs wildcard postings spread over
several wildcard sets (see Wildcard rate in one context).

With unexpected messages the rates also need the host to count every notification that it has
accepted, because a posting whose count misses more than 16 unexpected verdicts starts a flush
(see Unexpected count). The top bench measured this with a posting every fourth cycle. With a
one-flit unexpected message every cycle, a posting whose count lacked one notification that the
host had already accepted started a flush, and one whose count held every accepted notification
did not. With unexpected messages of length 0, two missing did not start a flush and three did.
With three headers in four unexpected, one flit each, one missing started a flush.

The workload run of the testbench prints ``FIGURE match_permille``, ``FIGURE flit_permille`` and
``FIGURE post_permille``, each the count per 1000 cycles in a steady-state window of 1000 cycles.
The goals are 1000, 1000 and 250, and the workload run reaches all three (2,000 headers, 2,000
flits and 500 postings in 2,884 cycles). The burst run prints ``RATE`` lines, among them the match
rate of one key into one bank set, of any-source postings over eight contexts and of one context's
headers on a set that holds a long-lived entry, and ``two_set_post_permille``, the posting rate
while headers alternate between two occupied sets of one bank and postings go to its other sets
every fourth cycle, once in each bank. It is 250 in each, with no stall of ``post_ready``.
``one_set_post_permille`` is the lowest posting rate while 200 headers go to one set of a bank,
then 200 to a second and 200 to a third, the first header of each set reading one word of it and
the others the rest, with postings every fourth cycle; it is 250 in each bank.
``wildcard_two_set_post_permille`` is the rate of wildcard postings to empty sets, one every fourth
cycle, while headers of other sources alternate every cycle over two wildcard sets that hold
postings; it is 250. The counts run's ``count_wildcard_waiting`` case runs it with two of the
postings' words corrected by the first two headers and waiting in the unit's buffer, and with one
or two corrected words and headers rotating over three other occupied sets: the rounds took 40
postings and 160 headers each in the 160 cycles from the 40th after the first header (10c08b3). The burst run's ``wildcard_rotation`` case
stores a tag-wildcard posting in each of n + 2 wildcard sets, sends one header of other sources on
each of the first two and then one a cycle rotating over the other n, and offers wildcard postings
to empty sets every fourth cycle: with n = 6 and n = 8, 40 postings and 120 headers in the 160
cycles from the 40th after the first header (``RATE wildcard_rotation_6_post_permille`` and
``wildcard_rotation_8_post_permille`` 250). The 40 header cycles lost are the holds': one match a
cycle is missed by one header cycle in four, 750 headers per 1000 cycles. With n = 2, 3, 4 and 5
the headers' words stay buffered or in flight often enough, and the case took 40 postings and 160
headers; with n = 12, 40 and 120. The case runs again with n = 2, 3, 5, 6 and 8 where each set
that the stream's postings go to holds a tag-wildcard posting of another source in way 0, so that
every posting of the stream needs a read and a write of its word: 40 postings and 80 headers in
the 160 cycles for every n (``RATE wildcard_rotation_beside_N_post_permille`` 250 and
``wildcard_rotation_beside_N_header_permille`` 500), and the same with n = 4 and 12 (by hand,
``+rotation_sets=N +rotation_beside=1``, default seed, as the rotations over empty sets with n = 2
to 5 and 12). Two header
cycles in four are the holds': one match a cycle is missed there by half the headers. The burst
run's ``wildcard_free_cycles`` case has four contexts with a tag-wildcard posting each and three
sets of each bank with four postings of those contexts; for 3000 cycles a 64-byte header and flit
arrive every cycle and a posting every fourth, one in four of them a tag-wildcard posting into one
of sixteen empty wildcard sets and the others bank postings into the occupied bank sets, every
fourth header takes the posting offered 40 cycles before it and the others miss in the four
contexts. Their wildcard lookups leave the SRAM free often enough, the queue takes the waiting
writes, and the holds take no header cycle in the window: 1000 headers, 1000 flits and 250 postings in the 1000
cycles from cycle 1000 in each of its three rounds, and in 80 rounds over seeds 1 to 8 with
``+test=wildcard_free_cycles +free_cycles_rounds=10``. These figures are the four-state
simulator's, burst run with seeds 1 to 3 and 5 to 8, at 10c08b3. The
bank unit bench's two_sets test runs the same case at the bank's ports. In
the burst run's ``hot_set_post_permille`` and ``hot_set_header_permille``, headers rotate over four
sets of one bank that hold 8 postings each, every header on its set's way-0 key with the tag XORed
with 0x715 (the same set and key signature, so every lookup reads tag SRAM 0), and postings go to
empty sets of the bank every fourth cycle. Over a window of 160 cycles, 60 cycles after the streams
start, postings were accepted at 250 per 1000 cycles, with ``post_ready`` never held at 0 for more
than one cycle, and headers at 750 (seeds 1 to 3 and 5 to 8, at 47bc82e). The postings that the holds delay are
accepted in bursts, one every other cycle, and while one is in flight every header counts against
the pool's reserve, so the top loses more than the holds' cycles: at the top's ports this workload
took 687 to 750 headers per 1000 cycles over eight seeds with postings into empty sets, and about
700 with postings into sets with room. The testbench's figures are not yet kept as a record in
runs/.

The bank's design bench (tb/bank/tme_bank_tb.sv) runs the case at the bank's ports: its two_sets
run rotates lookups over two occupied sets of one bank and its three_sets run over three, each
lookup a key-signature match that misses, with an insert into another set every fourth cycle.
With the buffer of the last two sets read, the three sets evicted each other, every lookup read
the tag SRAMs, and 70 to 175 inserts per 1000 cycles got through over seeds 1 to 8 (96 with seed
7, the sign-off run). With three sets buffered, both runs let 250 inserts per 1000 cycles through
with every seed from 1 to 8, with no insert held back for want of a credit (Verilator). Lookups
that rotate over four or more occupied sets read the tag SRAMs on every lookup, and inserts take
the cycles of the lookup hold. Over seeds 1 to 8 (``make hot-sets``, four-state simulator), the
hot_sets run, whose lookups read the way-0 word of four or five sets while inserts go to empty sets
every fourth cycle, let 250 inserts per 1000 cycles through and took 770 to 772 lookups per 1000
cycles. With lookups that read every word of four sets, inserts without a read got through at 250
and inserts beside an entry at 138, and the four_sets and five_sets runs, whose inserts go to sets
with room, let 184 to 212 and 190 to 233 through, at 750 to 814 lookups. In the bench's workload
run, which sends every lookup to one bank, the holds left 908 lookups and 227 inserts per 1000
cycles (seed 1, four-state simulator). A header one key bit off a stored key still
reserves the descriptor SRAM, and the lookup hold then frees it for the descriptor write.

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

``WAYS`` is 8, which gives 2,048 bank postings plus 128 wildcard postings (see Cell counts).

The read access is about 240 ps from clock to data at the slow corner, and the SRAM inputs need
about 50 to 60 ps of hold (both estimates). The power figures for IR analysis are 4 mW per 64x256,
5 mW per 256x128 and 2 mW per 128x64 macro at full rate (estimates). That gives 26 mW for the
macros of a bank, 16 mW for the delivery partition, 8 mW at the top and 128 mW in all.

Cell counts
-----------

Every level is synthesized at full size. The first synthesis of all three levels came out at
about twice the statement of work's estimates (22,000, 20,000 and 12,000 cells). In the bank most
of the registers hold the set state that keeps lookups off the SRAMs (valid, held, key signature
and age order for every way), the pending-insert queue and the write-through buffer. In the top
most of them are the wildcard table's signatures, entry buffer and insert queue, the 320 set
counts and the final select's pool. Clock gating took the enable multiplexers out of every group
of eight or more registers that load together (runs/closure-1.rst).

The planned sizes are therefore the ones measured at ``WAYS`` = 8 before gating: 44,000 cells for
a bank, 40,000 for the delivery partition and 54,000 for the top's own logic (53,203 to 53,687 in
the syntheses of the first pass). The sign-off command's size check allows 1.5 times the planned
size, counting cells other than buffers and ties.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 22 28

   * - Level
     - Planned cells
     - Sign-off limit
     - Synthesis before gating
     - Synthesis and routed netlist now
   * - ``tme_bank`` (each of four)
     - 44,000
     - 66,000
     - 51,505 cells, 10,616 registers (bank-route-5)
     - 42,974 cells, 11,958 registers; routed 51,558 cells, 8,796 um2 (bank-route-9)
   * - ``tme_delivery``
     - 40,000
     - 60,000
     - 42,479 cells (commit 17d2ce4)
     - 30,518 cells, 11,973 registers; routed 38,994 cells, 7,059 um2 (delivery-route-8)
   * - ``tme_top``, own logic
     - 54,000
     - 81,000
     - 53,335 cells, 13,746 registers (commit f67e528)
     - 49,642 cells, 15,809 registers; routed 69,481 cells, 11,362 um2 (top-route-23)

The synthesis figures are read from each level's synthesis report, the routed ones from the
runs named. The bank's three-set buffer (commit d18175b) added 2,527 cells to each bank, and the
flush's key history and check queue about 1,450 registers to the top. The four banks, the
delivery partition and the top's own logic come to about 314,000 routed cells against the
statement of work's estimate of 120,000.

``WAYS`` was kept at 8. At 6 ways the bank synthesized to 36,455 cells (7,668 registers), still far
above the 22,000 planned, and its unit bench showed the pending-insert queue falling behind in the
same-key stream and in the case of an insert every fourth cycle. The 31 SRAMs of the specification
are those of 8 ways.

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
both clocks run at 100 MHz (10 ns) under the same SDC names, and ``scan_en``, which switches
between shift and capture, is left free and timed as an input with the scan ports' budget of
3 ns. Every clock gate then passes the clock to its registers in any timer, so every register is
timed in both modes.

Every crossing between the two domains is a two-flop synchronizer (``tme_sync_bit``) or a
request/acknowledge handshake qualified by one. Each crossing is bounded by ``set_max_delay
-ignore_clock_latency`` of one core period. Configuration (ring base, size, enable, read pointer)
lives in the APB domain, and the core works from a copy that it takes through the handshake. The
core sends a status bundle of counters and state bits to the APB domain continuously.

Clock gating
~~~~~~~~~~~~

Registers that load together under one enable are clocked through a clock gate. The wrapper
``tme_clock_gate`` holds the kit's integrated clock gate ``ICGx1_ASAP7_75t_L``, which latches
its enable while the clock is low, so the gated clock cannot glitch. Its test enable is
``scan_en``, so every gated register shifts in the ``shift`` mode and captures whenever
``scan_en`` is 1. A gated register has no enable multiplexer. A register with a synchronous reset
behind a gate has the reset in the gate's enable. Groups of fewer than eight registers keep their
enable multiplexers, since a gate and its tree cost more than they save there.

The gate's enable must settle before the clock rises at the gate, which is earlier than at the
registers behind it by the depth of their tree. Enables are therefore decoded from registers
close to the gate, and every gate is placed beside its registers. A register that loads under a port's
ready, such as the output register of a valid and ready port, keeps its enable multiplexer,
because the ready arrives from outside with too little of the cycle left for a gate. The enable paths are timed in
both modes at both corners.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Gated groups
   * - Match bank
     - Key signatures and age order of each set, each pending-insert queue slot, the write-through
       buffer's entries.
   * - Wildcard unit
     - Key signatures of each set, the entry buffer, each insert queue slot.
   * - Top ingress and final select
     - Set counts in groups of eight sets, each pool entry, the posting and lookup port registers,
       each entry of the return queue and of the unexpected-count check, each slot of the
       unexpected key history, the return capture register and the event counters.
   * - APB registers
     - Each field of eight bits or more behind a write-data port register, the pending clear and
       injection requests, the injection mask and the previous status bundle.
   * - Delivery
     - Each verdict queue entry and the staging registers.

Resets
------

Both resets are active low, asserted asynchronously and released through a three-stage
synchronizer in their own domain. Each is also synchronized into the other domain, so either reset
clears both halves of every handshake. Registers otherwise use synchronous reset, since no ASAP7
scan flop has an asynchronous reset. The top registers its synchronized core reset once for each
partition, in a register placed at that partition's pin, and each partition registers its
``rst_n`` once more before use, so the partitions enter and leave reset one cycle after the top.
The top sends them no request in that cycle, since its readies wait for the configuration copy.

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
       ``hwr_valid``, ``cpl_valid`` and ``unx_valid`` are 0 from the 17th cycle of ``rst_n`` low.
       APB registers keep their values. An OVF_CLEAR or INJ_GO request written while ``rst_n`` is
       low, or completed at one of the first three ``pclk`` edges after its release, is dropped.
       After release the core takes a fresh copy of the configuration.
   * - ``presetn``
     - 200 ns
     - Clears the APB register file (configuration to its defaults, ring disabled) and both halves
       of the configuration and status handshakes. The core's tables, overflow state and counters
       are kept and messages in flight continue. ``STATUS.cfg_valid`` falls at once, and the core
       keeps its configuration copy until the fresh default copy replaces it whole. An unexpected
       message whose ring lines were reserved before is written with the configuration under
       which they were reserved.

The minimum of 200 ns is 200 core cycles and 20 APB cycles. It covers the three-stage synchronizer
of the APB domain (at most 40 ns with the phase of ``pclk``), one configuration handshake round
trip (one APB cycle, three core cycles and three APB cycles, at most about 55 ns) and the 12-cycle
pipeline (12 ns), about 107 ns in all. Every register that a reset must clear has therefore seen
it before release.

``post_ready``, ``hdr_ready`` and ``pay_ready`` are each the AND of a ready register with the raw
``rst_n`` input, and a port takes a transfer when its valid and the same register are 1. The readies
fall as soon as ``rst_n`` is asserted, on an asynchronous path bounded by ``set_max_delay`` in the
SDC, and the core reset discards whatever the port registers take meanwhile. The logic behind the
input ports is the core, which ``presetn`` does not reset, so ``presetn`` reaches the readies only
through ``cfg_valid``. It clears ``cfg_valid`` at the first rising edge of ``clk`` after it falls
(or at the next one, when it falls shortly before an edge). The header ready register and
``pay_cfg_valid`` fall at the second edge and the posting ready register at the third, through
``post_allowed_q``. A port can still take a transfer at the edge at which its register falls and at
those before, which the core processes as usual, and takes none later while ``presetn`` is low
(:doc:`interface`, Resets at the ports). Because the ready and its accept share one register, the
neighbour and the port register agree at every edge. The delivery partition takes a flit only while
its ``cfg_valid`` input is 1, so that input is driven by ``pay_cfg_valid`` too. After release, all
three readies stay low until the core holds a configuration copy, at most 100 cycles of ``clk``
after the later release. ``apb_pready`` is 0 while the APB domain is in reset.

The delivery partition keeps its own copy of the ring enable, base and size, and forms the
reservation and every ring line address of a message from it. It reserves a message's lines when
the engine takes its verdict at the head of the verdict queue, and takes a new configuration from
``cfg_*`` only while no message holds reserved lines. While a change is pending and lines are
held, an unexpected verdict at the head that would reserve lines waits, and the verdicts behind it
wait with it. While ``cfg_valid`` is 0 no lines are reserved, and a message taken then is discarded
with status 1. A message reserved before ``presetn`` is therefore written at the base and with the
size under which it was reserved, also when its flits arrive after the fresh default copy. The
testbench's reset_apb run checks this and passes since commit 3842ac1 (see :doc:`design_review`,
M7).

Scan
----

Scan chains stay inside one level and one clock domain and are stitched by placement. There are 25
chains, shifted at 100 MHz in the ``shift`` mode. The scan outputs are tied to 0 in the RTL until
the chains are stitched. The floorplan check (``scripts/check_floorplan.tcl``) counts the chains of
each placed level. The scan shift simulation of ``make project-checks`` (``scripts/scan_shift_tb.sv``)
shifts a pattern through every chain of every level's routed netlist and checks its length, its
order and that every scan flop is passed. A bank's four chains hold 2,989 or 2,990 flops
(bank-route-9), the delivery partition's 2,993 or 2,994 (delivery-route-8), and the top's own
3,738 or 3,739 in the core domain and 843 in the APB domain (top-route-23). The top's 25 chains are shifted
with the partitions inside. The run fails on the cases ``tests/cases/scan_cut_chain.awk`` and
``tests/cases/scan_extra_chain.mk``.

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
standard cells, taps and macros over the partition's core area.

Two banks are stacked on each side with a 12 um row channel between them, and a 12 um strip along
the south edge holds the port buffers. The centre column between the bank columns, with a 12 um
channel on each side, is as wide as the delivery partition. The delivery partition sits at the
south of the centre column, and the top region north of it across a 12 um channel.

First estimate
^^^^^^^^^^^^^^

The plan sized the outline from the macro sizes and the planned cell counts.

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

A bank about 147 um tall and 157 um wide gave a die height of about 318 um, a centre column about
138 um wide, and a die of about 475 um by 318 um (about 151,000 um2, ratio 1.49).

Outline from the synthesized partitions
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The synthesized partitions are about twice the planned size (see Cell counts), so the outline is
derived from their netlists. It was first derived in top-place-2 and was last derived for the
netlists of bank-place-10 and delivery-place-6. A partition's core area is

.. code-block:: text

   core area = ((cell area + scan growth) x 1.06 + taps + macros) / 0.54

where the scan growth is 0.0729 um2 for each register (a scan flop against a plain one) and 1.06
allows for growth in timing repair. The bank keeps a die height of 173.88 um, chosen for a die of
about 3:2, and takes its width from its area in steps of 0.432 um. The delivery partition keeps
the width of the centre column and takes its height from its area.

.. list-table::
   :header-rows: 1
   :widths: 16 14 11 13 20 14 12

   * - Level
     - Cell area (um2)
     - Registers
     - Macros (um2)
     - Die (um)
     - Core (um2)
     - Placed
   * - ``tme_bank``
     - 7,423
     - 10,616
     - 9,033
     - 195.264 x 173.88
     - 33,160
     - 53.9% (bank-place-10)
   * - ``tme_delivery``
     - 6,603
     - 11,965
     - 6,224
     - 148.608 x 185.22
     - 26,809
     - 54.0% (delivery-place-8)

For the bank, 7,423 um2 of cells and 774 um2 of scan growth, times 1.06, give 8,688 um2. With
9,033 um2 of macros and the taps the sum is about 17,800 um2, which needs about 33,000 um2 of core
at 54%. The core of bank-place-10 is 33,160 um2 on the core height of 171.72 um. For the delivery
partition of the frozen RTL, 6,603 um2 of cells and 872 um2 of scan growth, times 1.06, give
7,924 um2. With 6,224 um2 of macros and the taps this needs about 26,400 um2 of core, and on the
centre column's core width of 146.4 um the core of delivery-place-8 is 26,809 um2, 183.1 um
high.

The die width is two banks of 195.264 um, the delivery partition's 148.608 um and two channels of
about 11.7 um, 562.896 um in all on whole sites. The die height is the 11.71 um south strip, two
banks of 173.88 um and the row channel, 371.520 um in all. The channels and the strip aim at
11.7 um, so that the macros' shift onto the tracks keeps them within 12 um, and
``scripts/check_channels.tcl`` measures channels of 11.69 to 11.90 um and a strip of 11.71 um in
top-route-3.

The die is 562.9 x 371.5 um (209,127 um2, ratio 1.52, top-place-12 and top-route-3). The top
region above the delivery partition holds the top's own cells and its three memories (2,278 um2).
Keeping the first estimate's die height with the synthesized partitions (top-place-1, a die of
618.6 x 318.1 um, ratio 1.95, with banks of 229.4 x 146.9 um) left a top region of 138.2 x 98.6
um. That region was too small for the top's 9,650 um2 of placed cells, and the select logic spread
into the channels (-657.7 ps). The outline of top-place-2 (545.2 x 372.1 um) held through
top-route-1, top-route-2 narrowed it to 542.6 um for the bank of bank-route-4, and top-place-12
widened it to 562.9 um for the two-set bank of bank-route-5. The RTL is frozen at commit 5357aa4
(runs/rtl-freeze.rst), and the outline with it: 562.896 x 371.520 um, 209,127 um2, ratio 1.52
(top-route-7). From the freeze on, an RTL change needs a reason from a report, a review finding
or a failing test.

With clock gating the partitions were derived again at 54% utilization from their gated cell
areas: the bank keeps its height and is 192.672 um wide (bank-route-9), and the delivery
partition keeps its width and is 167.940 um high, a height chosen to be a whole number of the
top's M6 pitches (delivery-route-8, runs/closure-1.rst). With the same channels, strip, pin order
and tap rules, the die is 557.712 x 371.520 um, 207,201 um2, ratio 1.50 (top-route-23), inside
the locked limit of 209,130 um2 that the first freeze's outline set.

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

Inside a bank the four tag memories stand in two columns that face each other across a 40 um
compare gap, and the descriptor memories stand at the south edge, one back to back with the inner
tag column and one at the east edge. The delivery partition has one staging memory in each corner
with its pins towards the middle. The top's three memories stand at the north edge of the top
region (bank-place-5, delivery-place-5).

South-edge pins
~~~~~~~~~~~~~~~

Every wide port sits on the south edge, in this order from west to east. Each bus runs LSB first,
matching the neighbouring receive-pipeline and host-interface blocks. The handshake pins of the
payload and host write groups stand at the end of their group nearer the delivery partition
(top-place-8), and the table gives the order of every group. The pins are on M5, spread with
one pitch of whole M5 tracks over the edge less 4 um at each end.

.. list-table::
   :header-rows: 1
   :widths: 22 62 16

   * - Interface
     - Pins, west to east
     - Count
   * - Payload in
     - ``pay_data[0..511]``, ``pay_valid``, ``pay_last``, ``pay_ready``
     - 515
   * - Header in
     - ``hdr_valid``, ``hdr_data[0..127]``, ``hdr_ready``
     - 130
   * - Unexpected out
     - ``unx_valid``, ``unx_data[0..127]``, ``unx_ready``
     - 130
   * - Posting in
     - ``post_valid``, ``post_data[0..255]``, ``post_ready``
     - 258
   * - Completion out
     - ``cpl_valid``, ``cpl_data[0..127]``, ``cpl_ready``
     - 130
   * - Host write out
     - ``hwr_valid``, ``hwr_last``, ``hwr_ready``, ``hwr_data[0..511]``, ``hwr_addr[0..63]``,
       ``hwr_strb[0..63]``
     - 643

The 1,806 pins over the 557.7 um edge give 3.2 pins per um. The payload pins lie under
``u_bank0``, and the payload crosses it to the delivery partition's west edge. The host-write pins
lie under ``u_bank2``, which the host writes cross from the delivery partition's east edge. The
unexpected and completion pins lie under the delivery partition, which drives them from its south
edge. The header and posting buses cross the delivery partition to the top region. Clocks, resets,
APB and scan enter at the middle of the north edge, the core clock exactly there.

Partition pins
~~~~~~~~~~~~~~

Each partition's pins face the centre column. A bank has about 770 signal pins, all on its inner
edge, on the stretch above the east descriptor memory (y 87 to 174 um of 174 um), so that all four
bank interfaces meet the top region. The delivery partition takes its verdicts and configuration
on its north edge, the payload on its west edge between the two west memories, host writes on its
east edge between the two east memories, and completions and unexpected notifications on its south
edge (delivery-place-5).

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
from M4 to M5. The top adds M8 and M9 straps, 0.48 um wide at a pitch of 4.32 um, with stacked
vias down to the partitions' M5 straps and to its own cells' rails. The pitch is half the first
one, because the partitions' narrow M5 supply pins carried their current too far between the M8
crossings. Where the pins on M5 keep the straps off an edge row, that row takes no cells, since
its outer rail would be fed only from its far ends (runs/top-route-8.rst). The static IR drop
limit of 3% per rail is shared between the levels, since their drops add: 1% within a partition
(6.3 mV at 0.63 V) and 2% in the top (12.6 mV). The macro powers above are used for the analysis,
so the drop figures are estimates. The sign-off command's static IR drop check (``ir``) passed in the
partitions' whole runs of signoff-3 (bank 0.25% and 0.20%, delivery partition 0.14% and 0.15%).
It also passed in the top's whole run of signoff-3, at 1.25% on VDD and 1.47% on VSS
(top-route-10), both worst at the delivery partition's node.

Clock tree
----------

The core clock enters at the middle of the north edge and runs down the centre column to a
buffered H-tree on M6 and M7, routed with a non-default rule of double width and spacing. The tree
has one tap in each of the five partitions. The delivery tap is at the midpoint of the delivery
partition's north edge. A bank's tap is at the middle of the open stretch of its inner edge
(y 130.5 um of 173.9 um) rather than at the edge's midpoint, because the east descriptor memory
takes y 1 to 85 um. The four banks are mirrored, so their taps stay symmetric.

The H is mirrored about the centre of the four bank taps. Its centre buffer stands in the top
region above the delivery partition, the west and east branch buffers in the channels beside the
centre column, and each bank leaf about 3 um from its tap. The delivery tap lies under the centre,
so its branch runs north to its branch buffer and back, to match the wire and the two buffers of a
bank branch. In top-route-3 the routed branches are 123.0 um (west), 129.2 um (east) and 145.2 um
(delivery). The top's own registers hang on a sixth leaf
that mirrors the delivery leaf about that branch buffer. The twelve buffers are placed and wired
by ``flow/htree.tcl``, and the tree builder runs only on the sixth leaf's net and on the APB clock.

The banks and the delivery partition build their internal trees to one common target latency at
the slow corner, from the clock pin to the mean arrival at their registers, so the top need not
skew a tap. The target (``clock_target_latency``) is 330 ps since the partitions were gated
(bank-route-7, delivery-route-6), was 300 ps in bank-route-5 and delivery-route-3, and 280 ps in
bank-route-1 and delivery-route-1. The gated bank's tree alone reached 340.8 ps, so the target
rose with it. Each partition keeps its registers within 40 ps of that target. The top builds the
tree of its own registers first, from the clock port, so that the branches behind its clock gates
are balanced against the rest, and the H-tree's sixth leaf then drives that tree's root
(runs/closure-1.rst). Every SRAM
clock pin gets a leaf buffer of its own beside the pin, driven from the net above a register leaf,
because a memory clock pin loads its leaf with about 25 fF against under 1 fF for a register. The
first routed run with these leaves is bank-route-2, where the memories are clocked 3.8 to 16.8 ps
after the registers' mean, and the delivery partition has them from delivery-route-2. Hold repair at SRAM inputs may use the kit's delay cells.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Target
     - Limit
     - Measured, slow and fast corner
   * - Tap arrivals, spread
     - 20 ps
     - 4.4 and 1.9 ps, extracted (top-route-23)
   * - Insertion delay, ``clk`` to any register
     - 600 ps
     - 575.59 and 363.31 ps, latest late arrival (flat timing on top-route-23)
   * - Skew between any two registers
     - 100 ps
     - 66.8 and 47.4 ps, register arrivals across both levels (flat timing on top-route-23)
   * - Partition tree, mean register arrival
     - 330 ps
     - bank 321.0 and 199.4 ps (bank-route-9), delivery 309.8 and 187.0 ps (delivery-route-8)
   * - Hold cells, share of cell area
     - 10%
     - bank 1.32% (bank-route-9), delivery 2.98% (delivery-route-8), top 1.21% (top-route-23)

In the first pass the bank taps arrived 12 to 16 ps after the delivery tap on extracted wires
(top-route-1 to top-route-3), since the routed bank branches detoured in the channels, and a
weaker delivery branch buffer took the derated skew to 100.9 ps (top-route-4), so the settings
keep the buffers of top-route-3. In top-route-23 the taps lie within 4.4 ps. The insertion delay
of 575.59 ps leaves 24.4 ps to its limit, since the gates add a stage to every gated branch. The
leaves of the top's own register trees aim at a slew of 33 ps, since with the aim that the tree
builder took from the libraries on top-route-17 (37.5 ps) the tree came out 13 levels deep and
the insertion delay reached 600.86 ps. The tree builder takes a skew limit of 53 ps for the top's
trees, since under 30 ps its reserve for legalizing and routing took up the whole limit on
top-route-19 and it built the tree 13 levels deep again (latest arrival 658.06 ps). Each SRAM
clock pin of the top hangs on the tree through a BUFx12f, since an SRAM clock pin loads 25 fF and
the leaf's BUFx4 before the wildcard descriptor SRAM made the latest arrival on top-route-21
(605.60 ps).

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
output delay of 3.0 ns against the 10 ns period.

Every partition input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loads 4 fF, as at the
top's pins. The timing views that the top reads are written without the driving cells, since a
view would count the clock port's driver into every arc.

Flat timing across both levels with extracted parasitics checks these budgets in both modes. On
the final netlists of top-route-23, bank-route-9 and delivery-route-8, every path into or out of a
partition meets setup by at least +38.2 ps at the slow corner and hold by at least +36.6 ps at the
fast one in both modes. The whole figures are in :doc:`integration` (Interface budgets).

Protocol models
---------------

The ordering rules are model-checked with two models in model/, at the smallest size at which
requests collide. ``make model`` compiles each one with ``-O2 -mcx16`` and runs it for at most
300 s, and then runs nine variants that each plant one fault and must fail with a stated
message. The message model runs six times. With 3 receives and 2 headers, and with 4 receives
and 1 header, it runs once with aged entries and once with uncorrectable errors, since a run
holds at most one of them. With 3 receives and 3 headers, and with 4 receives and 2 headers, it
runs once with neither, since runs with a fault at these sizes were past or near the time limit
(see below). The cover statement
of a flush started by a lookup fault counts as reached in the runs without uncorrectable errors.
The runs without faults cannot reach the covers of a flush started by a lookup fault or by a
scrubber request, and ``make model`` accepts exactly these two as their unreached covers and
fails on any other error. Idle fields are undefined and the keys of the message model are a
symmetric type, so that equal states are not counted twice. The variants run on one thread, so
that the first error found, and with it the message, is the same in every run.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Model
     - Contents and size
     - Checks
   * - ``pipeline.m``
     - A cycle-by-cycle model of one bank set of 2 ways with valid, held and written bits, its
       tag word, a pending-insert queue of 2 and the read-modify-write unit, with one SRAM access
       a cycle shared by lookups, inserts and scrub write-backs. It also holds one wildcard set of
       2 ways, the final select 2 cycles after the lookup with a pool of 3, its drain and a
       forwarding window of 3 cycles, commits and consumes that reach the tables a cycle later,
       and the set counts. Two keys, 4 postings, 4 headers.
     - Every final select equals the stream-order reference (order and ownership). A tag word
       read for a valid way holds that way's posting (data). No commit or release of an entry
       that is not held, no insert that the set count allows into a full set, no pool or
       forwarding overflow, every held entry in flight or in the pool, no posting consumed twice.
       Watchdogs of 14 cycles on header progress, header admission and pending inserts (deadlock
       and starvation).
   * - ``messages.m``
     - Messages between the host, the top, one bank set and one wildcard set of 1 way each, with
       ordered channels of 3 to and from the bank and a completion stream of 4 to the host. The
       top keeps the set counts, the pool, the overflow state and the count of unexpected
       verdicts. It compares each stored posting's unexpected count once every header ahead of it
       has its verdict, and on a difference compares the posting with the keys of the unexpected
       headers that its count missed. It runs the flush in its four steps and ends it with the
       status 6 completion in the completion stream. The bank returns every valid way on
       the flush request, held or not. In a run, the scrubber can find one aged entry or one entry
       with an uncorrectable error in either table, and a lookup that reads the broken entry
       reports a fault. The host makes receives, matches each against its unexpected list or
       posts it with its count, takes completions, notifications, returns and the end of a flush
       from the stream, matches them, writes OVF_CLEAR with its count once it has matched what it
       can, and then posts the returned postings that it still holds again. Two keys. Aged
       entries or uncorrectable errors with 3 receives and 2 headers or with 4 receives and 1
       header, and neither with 3 receives and 3 headers or with 4 receives and 2 headers.
     - A message that its receiver's state does not expect is an error (an insert into a full
       set, a commit or release of an entry not held, a bank answer out of order, a return of a
       posting that is not stored). A reference pairs each header with the oldest free receive
       that the host made before the header was admitted, and otherwise with the first later
       receive that matches it and finds no older waiting header. Every pairing, by the engine or
       by the host, must equal the reference's, no header is paired twice, and at the end of
       every run every header that the reference pairs is paired (no receive lost). Outside a
       flush, every posting that the host holds is younger than every stored posting. A state with
       no next step, other than the end of a run, is an error (deadlock). Thirteen cover statements
       must each be reached (eleven in the runs without faults), among them a flush started by a
       posting's count, by a lookup fault and by a scrubber request, a posting that missed only
       headers of another key and stays stored, a held entry returned by a flush, a notification
       with bit 124 that waits for the status 6 completion, a notification that waits for the
       host's own posting, a returned posting posted again, and an OVF_CLEAR accepted outside a
       flush while the host holds a returned posting.

The figures below are from ``make model`` at commit 6df0200 on this machine, with 4 threads for
each model run and one thread for each variant (build folder outside the repository), while other
jobs kept the load average at 11 to 14.

.. list-table::
   :header-rows: 1
   :widths: 40 20 15 25

   * - Run
     - States
     - Time
     - Result
   * - ``pipeline.m``
     - 2,020,150
     - 25 s
     - no error
   * - messages_aging, 3 receives, 2 headers
     - 14,206,333
     - 53 s
     - no error, every cover reached
   * - messages_ecc, 3 receives, 2 headers
     - 16,148,203
     - 64 s
     - no error, every cover reached
   * - messages_three_headers, 3 receives, 3 headers, no faults
     - 16,943,353
     - 89 s
     - no error, every cover reached but the two of a fault
   * - messages_four_receives, 4 receives, 2 headers, no faults
     - 28,719,005
     - 201 s
     - no error, every cover reached but the two of a fault
   * - messages_one_header_aging, 4 receives, 1 header
     - 13,803,695
     - 69 s
     - no error, every cover reached
   * - messages_one_header_ecc, 4 receives, 1 header
     - 15,096,467
     - 66 s
     - no error, every cover reached
   * - messages_clear_in_flush, the longest variant
     - 1,899,956
     - 22 s
     - failed with its message

The other eight variants failed with their messages in 10 s or less, and the whole ``make model``
took 831 s.

With an aged entry, 3 receives and 3 headers, the message model had explored 77,330,000 states
in 298 s without an error when the 300 s limit stopped the run (``make model`` at commit 193d93d,
4 threads). The host of commit 889d591 gives fewer states at every size run with both hosts, and
with it the run with uncorrectable errors, 3 receives and 3 headers, took 234 s, and the run with
an aged entry, 4 receives and 2 headers, explored more than 77,270,000 states in 300 s
(``make model`` at commits 861a98b and 889d591). Neither was run with the present host. The cut
leaves out an aged entry or an uncorrectable error that meets 3 headers, or 2 headers and 4
receives, in one run. The message model with 4 receives and 3 headers is not part of
``make model``. Run once by hand at commit 5f7352f with 16 GB of memory, it explored 201,310,000
states in 667 s without an error and then ran out of memory.

The host's wait for the status 6 completion is not shown to be needed by the model at any size
checked. Two variants plant a host without it: one matches notifications with bit 124 and
returned postings at once (``HOST_SETTLES`` false), and one waits instead for
``STATUS.flushing`` at 0 and as many returns as RETURNED gives, read from a status bundle whose
lag is any number of steps (``HOST_WAITS_FOR_END`` false). Neither fails, so they are not part of
``make model``. The runs below are hand runs of the model of commit 861a98b (whose message model is
that of commit 889d591) with the variant's constant set to false. They were not repeated with
the present host, which also writes OVF_CLEAR outside a flush while it holds returned postings.
A host that reads the status bundle never waits for the status 6 completion, so those runs cannot
reach that cover.

.. list-table::
   :header-rows: 1
   :widths: 40 20 15 25

   * - Hand run
     - States
     - Time
     - Result
   * - No wait, 3 receives, 3 headers, aged entries and uncorrectable errors, 4 threads (commit
       889d591)
     - 81,975,756
     - 293 s
     - no error
   * - No wait, 4 receives, 2 headers, no faults, 2 threads
     - 11,387,922
     - 81 s
     - no error, the two covers of a fault not reached
   * - No wait, 4 receives, 1 header, aged entries and uncorrectable errors, 2 threads
     - 7,349,259
     - 46 s
     - no error
   * - Late status bundle, 3 receives, 3 headers, aged entries and uncorrectable errors, 4
       threads, 16.8 GB
     - 217,210,128
     - 730 s
     - no error, the cover of the status 6 wait not reached
   * - Late status bundle, 4 receives, 2 headers, no faults, 2 threads
     - 35,247,628
     - 229 s
     - no error, the two covers of a fault and the cover of the status 6 wait not reached
   * - Late status bundle, 4 receives, 1 header, aged entries and uncorrectable errors, 2
       threads
     - 24,322,601
     - 146 s
     - no error, the cover of the status 6 wait not reached

The reason is the host's rule on its own open postings. Every posting that a flush returns was
stored, so the host made it and it has neither completed nor returned when the notification
arrives. If it could match a notification with bit 124 and was made before the host took that
notification, the notification already waits until its return has arrived. A receive made after
the host took the notification is either held back while the notification waits or matched
against the host's unexpected list. A host that keeps the rule on open postings exactly thus
makes the same pairings with or without the status 6 wait. The interface keeps the wait as a
host duty, because it is safe and covers what the model leaves out, such as a host that takes
completions and notifications from their two ports in another order. The counterexample
recorded for the no-wait variant at commit 5f7352f has the host post a receive on the key of a
notification that still waits, which the host's later rule against such receives excludes (see
below).

The models leave out the following. The pipeline model has shortened latencies (final select 2
cycles after the lookup instead of 7, commits one cycle in flight), one set in each table, so no
hash, no other bank and no other set counts, no key signatures or write-through buffer (a lookup
reads the SRAM whenever a written way holds its key), wildcard inserts written at once instead of
through a queue, and no ECC, aging, returns, unexpected count, flush, overflow clear, delivery,
resets or APB. Its drain starts as soon as the pool holds an entry, and its admission counts
every header in flight, where the RTL waits for 4 entries or 15 idle cycles and counts only
headers whose two sets are occupied. The message model has no cycle timing, no single-bit
errors, no delivery, no resets and no crossing. A posting is admitted when the host makes it,
since a longer way to the engine only lowers its count against the headers ahead, which the count
check covers. A consume frees its place at once, counts are exact instead of modulo 2^16, the
wildcard set is read when the header is admitted, and the overflow clear is a single message. The
host sees at once whether its OVF_CLEAR was accepted. The status 6 completion, returns and
notifications share one stream to the host, where the ports accept independently, so the model
does not check a host that takes a notification ahead of an earlier completion. Every header
decided unexpected keeps its place among the unexpected verdicts for as long as a posting can
still be compared with it, and since *d* never exceeds 16 at this size, the compare with the
last 16 keys is always the compare with the last *d*. The host posts its returned postings again
back to back in one step, and stops at the first that a waiting notification could match. Only
the hand runs with ``HOST_WAITS_FOR_END`` false keep the counts of returns and the status
bundle, whose lag is any number of steps. Neither model checks the cycle in which the flush
request reaches a bank against the commits, releases and inserts sent ahead of it, or the depth
of the top's queue of stored postings that wait for their count check.

The host in the message model follows the interface's host duties. The model showed the
following rules to be needed, except the wait for the status 6 completion in the first.

* The host takes notifications in the order received and returned postings in sequence order.
  A notification with bit 124 set, and every one behind it, waits until the host has taken the
  status 6 completion that ends the flush. The model's host takes a notification with bit 124 as
  one of a flush that has ended when it has taken a status 6 completion and no notification
  without bit 124 since. The model keeps this rule from the interface but did not show it to be
  needed at the sizes checked (see above).
* A notification that arrives after the host made a posting that has neither completed nor
  returned, whose count is at most the notification's number (so the count does not include
  it), and that the posting could match, waits until that posting completes or returns. Such a
  header is ahead of the posting in the stream, because a header behind it would have consumed
  it, so the posting's count differs and a flush returns it. Without this rule the host matches
  a later receive with the header, and the returned posting that the stream order gives it finds
  none (messages_no_block).
* Before it makes a receive, the host first matches every notification and return that it can.
  Otherwise a receive can be posted and stored while a notification that it matches still
  waits in the host, and the two never meet.
* While a notification waits, the host posts no receive that could match it, new or returned.
* After a status 6 completion, or outside a flush, once it has matched what it can, the host
  writes OVF_CLEAR with its count, also while it still holds returned postings. Once the clear
  is accepted, it posts those postings again, oldest first, ahead of any new receive. A posting
  that is returned again on the way ends the reposting until the next accepted clear.

A return with status 5 carries sequence number 0, so the host places that posting in its
sequence order by its cookie. The model's host knows the place of every posting it made.

The models found the following faults, and each became a rule.

* Set count against commit. With a bank set's count decremented at the final select, a posting
  admitted right after could reach the bank before the commit that freed its way ("bank set count
  allows an insert but no way is free"). The top now frees a place only so late that an insert
  admitted after the release reaches the table no earlier than the commit or consume (cycle
  *a + 9*, see Set occupancy), and a bank applies a commit before an insert presented in the same
  cycle. The bank unit bench runs it as its commit_insert case, and the testbench's ordering run
  sweeps a posting and its header in one cycle 1 to 12 cycles after a consume in the same set.
* Stale pending insert. A posting consumed while still in the pending-insert queue frees its way,
  and a new posting can take that way. The old queue entry's write then marked the way as written,
  and a lookup read the old posting's tag word for the new owner ("tag word holds another posting
  (data)"). A commit of a way now cancels any queued insert for that way. The bank unit bench runs
  it as its cancel case, and the wildcard unit bench consumes queued entries.
* Aged return. A scrubber that returns an aged entry by itself hands the host a posting older than
  one still stored (messages_scrub_returns). An aged entry or an uncorrectable error now starts a
  flush that returns every stored posting.
* Local match ahead of a flush. A header leaves as unexpected while the host's posting for it is
  in flight, and the host matches the header with a newer receive before the flush returns the
  posting (messages_no_block). This gave the host's rule on notifications that its own open
  postings could match.
* Receive posted past a waiting notification. After a flush had ended and an OVF_CLEAR was
  accepted, the host posted a receive while a notification with bit 124 that the receive matches
  was still waiting in the host. The receive was stored, and the notification, matched later,
  found no returned posting. This gave the host's rule to match what it can before it makes a
  receive.

* Reposting against a new overflow. A host that went on posting its returned postings again after
  one of them was returned once more kept the overflow state set and returned the same postings
  without end. The host now stops at the first such return and clears again before it goes on.

The pipeline model also settled the pool's admission rule. Headers are refused while the pool
entries and the headers that can still add one reach the pool's depth, or the pool overflows
before a drain can start.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Variant
     - Planted fault
     - Expected failure
   * - pipeline_short_forwarding
     - Forwarding window cut from 3 cycles to 1.
     - final select differs from the reference
   * - pipeline_plain_release
     - A bank candidate that loses is released at once instead of entering the pool.
     - final select differs from the reference
   * - messages_no_unexpected_count
     - No unexpected count check. A header behind a posting that crossed an unexpected header
       consumes it.
     - matched with another receive than the stream order gives
   * - messages_consume_in_flush
     - Headers after the flush point still consume stored postings.
     - matched with another receive than the stream order gives
   * - messages_clear_in_flush
     - OVF_CLEAR accepted during a flush when its count equals the returns decided so far.
     - younger than every stored posting
   * - messages_no_count
     - OVF_CLEAR accepted without the count check.
     - younger than every stored posting
   * - messages_scrub_returns
     - The scrubber returns an aged entry by itself instead of raising a flush request.
     - younger than every stored posting
   * - messages_no_block
     - The host matches a notification at once although one of its open postings could match it.
     - matched with another receive than the stream order gives
   * - messages_compare_no_wildcard
     - The count check compares the keys of the missed headers for equality and ignores the
       posting's wildcard bits, so a wildcard posting that a missed header matches is not
       flushed.
     - matched with another receive than the stream order gives

The counterexample of each message variant that failed gives a testbench case, which the table
lists with the outcome that the specification requires. The rows other than
messages_compare_no_wildcard were taken from the run at commit 5f7352f and were not derived
again. The testbench does not run them yet. Keys A and B differ
in their tag only, a tag_any posting has their context and source, the count is the posting's
unexpected count, and nothing else is stored unless a step says so.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Variant
     - Steps in stream order
     - Outcome
   * - messages_no_unexpected_count
     - Header H0 on key A. Posting P0 with tag_any and count 0, one cycle after H0, before H0's
       notification is accepted. Header H1 on key A, two cycles after P0.
     - H0 unexpected with bit 124 = 0. A flush at P0: H1 unexpected with bit 124 = 1, P0
       returned with status 3 and its sequence number, RETURNED 1, ``STATUS.overflow`` 1 and
       ``STATUS.flushing`` 1 then 0. An OVF_CLEAR with count 1 after the flush is accepted.
   * - messages_consume_in_flush
     - Posting P0 on key A and posting P1 with tag_any, both with count 0. A double-bit error
       injected into P0's entry. Header H0 on key A.
     - A flush ahead of H0. H0 unexpected with bit 124 = 1 and P1 not consumed. P0 returned with
       status 5 and sequence number 0, P1 with status 3. RETURNED 2.
   * - messages_clear_in_flush
     - Postings P0 and P1 with tag_any fill their wildcard set, and a third one is returned with
       status 3 (RETURNED 1). A double-bit error injected into P0's entry, found by the
       scrubber. While ``STATUS.flushing`` is 1, an OVF_CLEAR with count 1. Posting P2 on key B.
     - The clear is refused, ``STATUS.clear_refused`` 1 and the overflow state stays. P2 returned
       with status 3, P0 with status 5 and P1 with status 3. After the flush, an OVF_CLEAR with
       count 4 is accepted.
   * - messages_no_count
     - As in the first row up to P0's return, then the host reads RETURNED 1. Posting P1 on key
       A, then an OVF_CLEAR with count 1, then posting P2 on key A.
     - P1 and P2 returned with status 3. The clear is refused with ``STATUS.clear_refused`` 1. An
       OVF_CLEAR with count 3 is accepted and resets ``STATUS.clear_refused``.
   * - messages_scrub_returns
     - Posting P0 on key A and posting P1 with tag_any. A double-bit error injected into P0's
       entry and found by the scrubber (in the bank unit bench, P0 aged by driving the sequence
       counter). Then header H0 on key A.
     - A flush. P0 returned with status 5 (4 when aged) and P1 with status 3. The overflow state
       is set. H0 unexpected with bit 124 = 1.
   * - messages_no_block
     - Header H0 on key A. Posting P0 on key A with count 0, one cycle after H0. Once H0's
       notification is accepted and before P0 returns, the host makes a receive on key A.
     - H0 unexpected with bit 124 = 0, a flush at P0, and P0 returned with status 3. The host
       keeps H0 waiting, posts the receive as P1 with count 1, which returns with status 3, and
       pairs H0 with P0.
   * - messages_compare_no_wildcard
     - Header H0 on key B. Posting P0 with tag_any and the tag of key A, count 0, one cycle after
       H0, before H0's notification is accepted. Header H1 on key A, two cycles after P0.
     - H0 unexpected with bit 124 = 0. H0 matches P0 through ``tag_any``, so a flush starts at
       P0: H1 unexpected with bit 124 = 1, P0 returned with status 3, then the status 6
       completion. The host pairs H0 with P0.

Status
------

The RTL was frozen at commit 5357aa4, reopened for clock gating, the unexpected count and the
flush, and frozen again at commit d18175b (runs/rtl-freeze.rst). Later releases change it only
where a test failed: release 1.2 for the faults of runs/faults-1.rst, release 1.3 for the wildcard
count of runs/faults-2.rst, release 1.4 for the wildcard write-back wait of runs/faults-3.rst and
release 1.5 for the wildcard postings' wait of runs/faults-4.rst and release 1.6 for the wildcard
lookup holds of runs/faults-5.rst. The layouts of release 1.6 are bank-route-9, delivery-route-8
and top-route-23, built from the RTL and scripts of commit 10c08b3:
a die of 557.712 x 371.520 um with banks of 192.672 x 173.880 um and a delivery partition of
148.608 x 167.940 um. Their flow and flat timing figures are in :doc:`integration`.

Release 1.6's release run (runs/signoff-14.rst, commit 26146c1) gave these results with the
release bars.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Level
     - Result in release 1.6
   * - ``tme_bank``
     - SIGNOFF PASS, 28 checks passed, with its own design bench. Setup +33.8 ps at SS, hold
       +9.9 ps at FF, static drop 0.18%, mutants 30 of 30 and 20 of 20.
   * - ``tme_delivery``
     - SIGNOFF PASS, 28 checks passed, with its own design bench. Setup +18.0 ps at SS, hold
       +11.4 ps at FF, static drop 0.15%, mutants 29 of 30 and 20 of 20.
   * - ``tme_top``
     - SIGNOFF PASS, 30 checks passed. Setup +43.6 ps at SS, hold +7.5 ps at FF, static drop
       1.35%, mutants 28 of 30 and 20 of 20.

The project's own checks (``make project-checks``) are the scan shift simulation of every chain
of every level's routed netlist, a four-state simulation of the top's RTL in which all 35 control
outputs are known after both resets, every bench run four-state, the shares of hold cells and
SLVT cells, the channel widths, the latency, the timed hand-off views and the reset paths of the
readies. Each is seen to fail on its bad case in tests/cases/. On release 1.6 every one of them,
and the checks of flat timing in both modes and of the clock targets on the summaries of flat
timing on top-route-23, passed in the release run's clone (runs/signoff-14.rst); runs/faults-1.rst
gives the timed views and the reset paths. ``make views`` builds the hand-off views.
