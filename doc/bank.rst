Match bank
==========

The match bank ``tme_bank`` stores the postings of one quarter of the key space. It holds 64 sets
of ``WAYS`` = 8 entries, with the keys and sequence numbers in four 64x256 tag memories under
SEC-DED and the descriptors in two 256x128 memories. The top places four copies and talks to each
over the ``req_*`` and ``rsp_*`` ports below. The bank takes one lookup a cycle with a fixed
latency of 5 cycles, stores postings through a pending-insert queue of 8, marks the oldest match of
every lookup as held until the top commits or releases it, and returns its stored postings when
the top flushes it. When lookups hold back a write of its tag memories, it asks the top for cycles
without a lookup. This document gives what is seen at those ports, so that the bank can be
verified from it alone. The matching rules of the whole engine are given in :doc:`specification`.

Every input is registered at the bank's edge, and every output comes from a register, so each
request takes effect from the clock edge after the cycle in which it is presented. A request is
presented in cycle *c* when its ``valid`` is 1 between the edges that begin and end cycle *c*.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 61

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 GHz.
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, synchronous. The bank registers it once before use.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional operation. It is also the test enable of every clock
       gate, so every register is clocked while it is 1.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - Scan chains, stitched after placement. ``scan_out`` is 0 in the RTL.
   * - ``req_lookup_valid``
     - in
     - 1
     - Lookup request.
   * - ``req_lookup_key``
     - in
     - 72
     - Header key (context 71:56, source 55:32, tag 31:0).
   * - ``req_lookup_set``
     - in
     - 6
     - Set of the key, chosen by the top.
   * - ``req_insert_valid``
     - in
     - 1
     - Insert request. It needs an insert credit.
   * - ``req_insert_key``
     - in
     - 72
     - Posting key.
   * - ``req_insert_set``
     - in
     - 6
     - Set of the key.
   * - ``req_insert_seq``
     - in
     - 46
     - Sequence number of the posting.
   * - ``req_insert_desc``
     - in
     - 128
     - Descriptor of the posting. Bits 127:96 are its cookie.
   * - ``req_commit_valid``
     - in
     - 1
     - Commit of a held entry: the entry is consumed and its way freed.
   * - ``req_commit_set``, ``req_commit_way``
     - in
     - 6, 3
     - Set and way of the entry.
   * - ``req_release_valid``
     - in
     - 1
     - Release of a held entry: the entry stays stored and can match again.
   * - ``req_release_set``, ``req_release_way``
     - in
     - 6, 3
     - Set and way of the entry.
   * - ``req_inject_valid``
     - in
     - 1
     - Error injection for test: the mask is XORed into the stored 128-bit code word of a way.
   * - ``req_inject_set``, ``req_inject_way``
     - in
     - 6, 3
     - Set and way of the code word.
   * - ``req_inject_mask``
     - in
     - 128
     - Bits to invert. Bits 119:0 are the data bits (key 71:0, sequence number 117:72) and bits
       127:120 the check bits.
   * - ``req_now_seq``
     - in
     - 46
     - The top's current sequence number, against which the scrubber ages entries.
   * - ``req_flush_valid``
     - in
     - 1
     - Flush request, one cycle.
   * - ``rsp_lookup_valid``
     - out
     - 1
     - Lookup response, exactly 5 cycles after the request.
   * - ``rsp_lookup_hit``
     - out
     - 1
     - The lookup found a match and holds it.
   * - ``rsp_lookup_way``
     - out
     - 3
     - Way of the held entry, 0 on a miss.
   * - ``rsp_lookup_seq``
     - out
     - 46
     - Sequence number of the held entry, 0 on a miss.
   * - ``rsp_lookup_desc``
     - out
     - 128
     - Descriptor of the held entry, 0 on a miss.
   * - ``rsp_lookup_fault``
     - out
     - 1
     - With ``rsp_lookup_valid``: the lookup compared a way whose code word has an uncorrectable
       error. 0 when ``rsp_lookup_valid`` is 0.
   * - ``rsp_lookup_hold``
     - out
     - 1
     - One-cycle request for a cycle without a lookup. After ``rsp_lookup_hold`` = 1 in cycle *h*,
       the top presents no lookup in cycle *h* + 4 (see Lookup hold).
   * - ``rsp_insert_credit``
     - out
     - 1
     - One-cycle pulse that returns one insert credit.
   * - ``rsp_return_valid``, ``rsp_return_ready``
     - out, in
     - 1
     - Return handshake. Returns come only from a flush.
   * - ``rsp_return_set``
     - out
     - 6
     - Set of the returned entry.
   * - ``rsp_return_cookie``
     - out
     - 32
     - Cookie of the returned entry (descriptor bits 127:96).
   * - ``rsp_return_seq``
     - out
     - 46
     - Sequence number of the returned entry, 0 with status 5.
   * - ``rsp_return_status``
     - out
     - 4
     - 3 (flushed), 4 (aged) or 5 (uncorrectable error).
   * - ``rsp_ecc_corrected``
     - out
     - 1
     - One-cycle pulse for every single-bit error that the bank corrects, once for each error (see
       Corrected errors).
   * - ``rsp_flush_request``
     - out
     - 1
     - Level: the bank asks the top for a flush, because it holds an aged entry or an entry with
       an uncorrectable error.
   * - ``rsp_flush_done``
     - out
     - 1
     - One-cycle pulse: the flush has ended.

Entries and ways
----------------

A set holds 8 ways. An insert takes the lowest way of its set whose entry is not valid, and a
commit presented in the same cycle frees its way first, so the insert can take that way. The top
must never insert into a set whose 8 ways are all valid, counting entries held and inserts still
queued. A way stays valid until it is committed or a flush clears it.

An entry's age is its order of insertion into its set. The top inserts in sequence order, so the
oldest entry is also the one with the lowest sequence number. The bank does not compare sequence
numbers to choose among matches.

The bank uses ``req_*_set`` as given and compares full keys, so a lookup matches only entries of
its own set. Equal keys must therefore be given equal sets.

Lookup
------

A lookup presented in cycle *c* gives ``rsp_lookup_valid`` = 1 in cycle *c* + 5, with no stall and
no other condition. Responses come in request order, one for each lookup.

The lookup matches the entries of its set whose key equals the lookup key, that are valid and not
held, and that have no uncorrectable error. Of these it takes the oldest, marks it held and
reports it with ``rsp_lookup_hit`` = 1, its way, its sequence number and its descriptor. Without
such an entry, ``rsp_lookup_hit``, ``rsp_lookup_way``, ``rsp_lookup_seq`` and ``rsp_lookup_desc``
are 0.

Requests presented in one cycle take effect in this order: commit, insert, lookup, release. So a
lookup sees a posting inserted in the same cycle or earlier, sees every entry that an earlier
lookup has held as held, and does not see a release of its own cycle. A lookup in the cycle after
a release can take the released entry. A posting is visible from its insert on, whether its tag is
still in the pending-insert queue or already written.

A single-bit error in a stored entry does not change the outcome: the lookup uses the corrected
key and sequence number, and the corrected word is written back. An entry with an uncorrectable
error (a syndrome of even weight other than zero) never matches.

A lookup that compares ways with errors asks for one write-back, of the lowest such word. When the
entry that it holds was read with a single-bit error, it also asks for the write-back of that
entry's word, two cycles after its response. The second request goes ahead of the lookup's own
request of that cycle and marks the held entry's way in the write-back. Up to 4 write-backs wait,
oldest first, and a word that already waits is not asked for twice, but takes the mark. A second
word with an error in one lookup, and a word asked for while 4 wait, are left to the scrubber.

``rsp_lookup_fault`` is 1 when the lookup read a valid, unheld way of its set whose code word has
an uncorrectable error and whose key signature equals the lookup's. The key signature is a 3-bit
fold of the key: bit *i* of the key is XORed into signature bit *i* mod 3. A lookup with the key of
such an entry therefore always reports the fault, once the entry's tag is written to memory. The
fault does not change the rest of the response: another entry can still match and is held. The
bank raises ``rsp_flush_request`` in the same cycle (see Flush).

Commit and release
------------------

A commit or a release names an entry that a lookup response reported held. It can be presented
from the cycle after that response on. A commit invalidates the entry and frees its way. A commit
of an entry whose insert is still queued cancels the queued write. A release clears the held bit,
and the entry can be taken by any lookup presented in a later cycle. At most one commit and one
release are presented in a cycle, and never for the same entry.

Inserts and credits
-------------------

The bank has 8 insert credits after reset. Each insert uses one, and each ``rsp_insert_credit``
pulse returns one, when the posting's tag word and descriptor are both written. The top presents
an insert only while it holds a credit. Lookups win the memories, and inserts take the cycles that
lookups leave, or that the bank asks of the top (see Lookup hold). An insert into a word whose
other way is free is written without a read, and its credit returns within 9 cycles when no lookup
reads the memories. An insert into a word whose other way holds an entry needs a read and a write.
Waiting inserts are written in turn, from the queue slot after that of the last insert started, so
an insert starts after at most 7 others.

A lookup reads a tag memory only for a word that holds a valid, unheld way with the lookup's key
signature (see Lookup) and that is not held in the bank's write-through buffer. The buffer keeps
the words of the last three sets read, takes every tag write to them, and replaces its least
recently used set. Lookups that rotate over at most three occupied sets therefore read each set
once, and inserts into other sets keep pace with one every fourth cycle. In the design bench
(tb/bank/tme_bank_tb.sv, two_sets and three_sets runs, seeds 1 to 8 in Verilator) that rate is
250 inserts per 1000 cycles with lookups on two and on three sets. Lookups that rotate over four or
more occupied sets read the memories on every lookup whose key signature matches a stored way, and
inserts then wait for the cycles of the lookup hold.

Lookup hold
-----------

A tag-memory access of the read-modify-write unit for an insert, an ECC or scrub write-back or an
injection is retried in every cycle until no lookup reads that memory. A queued descriptor write
waits in the same way for a cycle in which no lookup reserves its memory, and a queue slot whose
tag and descriptor are written stays until no lookup in flight may read it (a lookup of its set
with its key signature). Once lookups have held back one of these in 8 cycles running, the bank
raises ``rsp_lookup_hold``, and from then on it raises it every fourth cycle. It stops when the
unit is idle with no write waiting, or when a lookup lets one of its accesses through while at
most one insert, and no write-back or injection, waits besides it. A scrub read asks for no hold.
``rsp_lookup_hold`` is 1 for single cycles, only in every fourth cycle counted from the bank's
reset, so the holds of banks that leave reset together fall in the same cycles.

The top presents no lookup in cycle *h* + 4 after ``rsp_lookup_hold`` = 1 in cycle *h*, so no
lookup reads a tag memory or pins a slot in cycle *h* + 5, and none reserves a descriptor memory in
cycle *h* + 7. An access is therefore granted at most 17 cycles after its first refusal: 8
refusals, at most 3 cycles to the next cycle of the hold's phase and 6 cycles from there to the
free cycle. A written slot is freed within 17 cycles as well, and a descriptor write goes through
within 19. While the holds go on, every fourth cycle is free of lookups, and an access waits at
most 3 cycles. An insert without a read then takes one free cycle, so such inserts get through at
one every fourth cycle, and an insert that needs a read takes two, so at least one such insert
gets through every eighth cycle. One lookup cycle in four is the bank's own cost. The top can lose
more header cycles, because the postings that the holds delayed fill the pool's reserve while they
are in flight (see Throughput in :doc:`specification`).

The design bench's hot_sets run rotates lookups over four and over five sets of 8 entries, each
lookup on the way-0 key of its set with the tag XORed with 0x715, which keeps the set and the key
signature, while inserts go to empty sets every fourth cycle. It also runs lookups that read every
word of four sets, with inserts into empty sets and then into the way beside each of those
entries. Over seeds 1 to 8 (``make hot-sets``, four-state simulator) the results were:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Run
     - Inserts per 1000 cycles
     - Lookups per 1000 cycles
   * - hot_sets, way-0 word of four or five sets
     - 250
     - 770 to 772
   * - hot_sets, every word of four sets, inserts without a read
     - 250
     - 770 to 772
   * - hot_sets, every word of four sets, inserts with a read
     - 138
     - 750
   * - four_sets, lookups on words 0 and 1, inserts into sets with room
     - 184 to 212
     - 750 to 814
   * - five_sets, as four_sets
     - 190 to 233
     - 750 to 770

The hot_sets run also looks up one set in every cycle that the top allows, each lookup a miss with
the key signature of the postings that go into that set every eighth cycle, so every lookup pins
their slots: all 8 credits came back, each within 25 cycles. The bench fails when an insert credit
stays out for more than 330 cycles in these runs, the bound that the rules above give with no
write-back or injection waiting. The longest wait seen was 63 cycles. In the bench's workload
run, which sends every lookup of the engine to one bank, the holds left 908 lookups and 227
inserts per 1000 cycles (seed 1, four-state simulator).

Error injection
---------------

An injection inverts the masked bits of the stored code word of one way, whether the way is valid
or not, through the bank's read-modify-write unit. Only one injection can wait at a time, so the
next one is presented after the first has taken effect. With no lookup reading the tag memories,
an injection takes effect within 12 cycles.

Scrubber
--------

In tag-memory cycles that no lookup or insert needs, the scrubber visits the words of the sets in
turn, and reads every word that holds a valid way. It corrects a single-bit error in an entry whose
tag is written to memory, held or not, and writes the word back (see Corrected errors). It raises ``rsp_flush_request`` when an entry that is not held has an uncorrectable
error or is aged. An entry is aged when (``req_now_seq`` - sequence number) modulo 2^46 is 2^44 or
more. The write-back that follows a lookup's read of a word with an error makes the same decisions
for that word. A held entry therefore raises no request until it is released.

Corrected errors
----------------

``rsp_ecc_corrected`` pulses once for every single-bit error that the bank corrects, and the top
counts the pulses in CNT_ECC_CORR. An error is counted when it leaves its entry:

* A write-back, asked for by a lookup or made by the scrubber, counts each way of the word that it
  corrects and whose entry is stored and written. It also counts the marked way of a lookup's held
  entry when that entry was committed before the write-back read the word.
* A flush counts the single-bit error of each entry that it returns. The return carries the
  corrected sequence number, and the entry is cleared without a write-back.

A write-back holds its word from the read to the write, so a later lookup or scrub of the word
reads it corrected and counts nothing. The pulses of one write-back follow it on consecutive
cycles, from the cycle after the write is confirmed.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Count
   * - Two ways of one word with single-bit errors, read by one lookup or one scrub
     - 2, by the one write-back
   * - A lookup holds an entry read with a single-bit error, and a commit frees it before the
       write-back reads the word
     - 1, by the write-back
   * - A lookup corrects an entry and the scrubber writes the word back first
     - 1, by the scrubber; the lookup's write-back reads the word corrected
   * - A lookup holds an entry read with a single-bit error while 4 write-backs wait, none of them
       for its word
     - Left to the scrubber: 1 when the scrubber writes the word back while the entry is stored,
       or when a flush returns it; 0 if a commit frees the entry first
   * - A lookup's correction in the cycle of ``req_flush_valid``
     - 1: waiting write-backs run before the flush visits the sets
   * - An entry returned by a flush with a single-bit error
     - 1, by the flush
   * - A correction in a cycle with ``rst_n`` low
     - 0: the reset clears the waiting write-backs, and the top clears CNT_ECC_CORR

The fourth case is the only one in which a corrected error can go uncounted. Release 1.0 counted
only errors that a write-back wrote for a stored entry, so it missed the second case and the
flush's returns.

The scrubber never removes an entry. An aged entry still matches, and an entry with an
uncorrectable error stays stored without matching, until a flush returns it.

With no lookup or insert, a visit takes 8 cycles for a word with a valid way, 1 cycle for any other
word and 2 more cycles for a write-back, so a pass over a full bank without write-backs takes 2,048
cycles (derived from the scrubber's states, not measured). In the unit bench's invalidate case, with
one set occupied, the request rose 202 cycles after ``req_now_seq`` made an entry aged
(tme_bank_unit_tb.sv, ``+test=all +seed=1`` in Verilator).

Flush
-----

``rsp_flush_request`` rises when the scrubber or a write-back finds an aged or broken entry (see
Scrubber), and in the cycle of a lookup response with ``rsp_lookup_fault`` = 1. It stays 1 until
the top presents ``req_flush_valid``. After ``req_flush_valid`` in cycle *f* it is 0 from cycle
*f* + 2 on, and it does not rise again before ``rsp_flush_done``. The top may also flush the bank
without a request from it.

The top presents ``req_flush_valid`` for one cycle, after the response to its last lookup. From
``req_flush_valid`` until ``rsp_flush_done`` the top presents no lookup, insert, commit, release or
injection. The bank then works in this order:

#. It writes every pending insert presented before ``req_flush_valid``. Their credits return
   before the first return of the flush, and an insert that was consumed while queued is not
   written.
#. It visits the sets in order 0 to 63 and, in each set, the ways in order 0 to 7, and returns
   every valid way, held or not, on the return port. The status is 5 for an entry with an
   uncorrectable error (with ``rsp_return_seq`` = 0), else 4 for an aged entry, else 3.
   ``rsp_return_seq`` is the corrected sequence number, and ``rsp_return_cookie`` bits 127:96 of
   the descriptor.
#. It clears every valid and held bit.
#. It pulses ``rsp_flush_done`` for one cycle, in a cycle after the transfer of its last return.
   An empty bank pulses ``rsp_flush_done`` with no return.

The top may present requests again from the cycle after ``rsp_flush_done``. The bank is then
empty, the top holds all 8 insert credits and the scrubber starts again from set 0.

An empty bank pulses ``rsp_flush_done`` 261 cycles after ``req_flush_valid``, and a full bank of
512 entries with the return port ready at random in half of the cycles took 3,605 to 3,633 cycles
(tme_bank_unit_tb.sv, flush_pending and flush_full cases, ``+test=all`` with seeds 1 and 2 in
Verilator and seed 1 in the simulator).

Returns
-------

A return is offered with ``rsp_return_valid`` = 1 and holds ``rsp_return_set``,
``rsp_return_cookie``, ``rsp_return_seq`` and ``rsp_return_status`` stable until a rising edge at
which ``rsp_return_ready`` is also 1. ``rsp_return_ready`` may be 0 for any number of cycles and
may change while no return is offered.

Reset
-----

``rst_n`` low at a rising edge clears every table, queue and state of the bank. Every output is 0
from the second edge of ``rst_n`` low on, because the bank registers ``rst_n`` once. Requests
presented in the first cycle after ``rst_n`` rises are taken. After reset the bank is empty, holds
no request for a flush, and the top holds all 8 insert credits.
