faults-5: the wildcard table's lookup holds, for postings beside stored entries and where lookups leave free cycles
=================================================================================================================

Release 1.6 mends two faults of release 1.5, both in the wildcard table's lookup hold
(rtl/tme_wildcard.sv, with a new output of rtl/tme_wildcard_queue.sv).

Postings beside a stored entry. A posting into a word whose other way holds an entry needs a read
of the word and then its write, and an injection does too. Release 1.5's holds freed one cycle in
four for whatever access waited. Under headers whose wildcard lookups read the SRAM in every cycle
(rotating over six or eight occupied wildcard sets), the read took one freed cycle and the write
the next, so such postings drained at one every eighth cycle, the insert queue filled and
``post_ready`` fell: 21 postings in 160 cycles where the specification gives 40. Over two to five
sets, the lookups left the SRAM a free cycle every few cycles: the postings' reads and writes were
refused in runs shorter than 8, with the cycles of the read pipeline between, so the holds never
started. A word read for a posting was also taken out of the table's buffer by the lookups' words
before its write, and read again: such postings drained at one every 5 to 10 cycles (16 to 34 in
160 cycles).

Holds where none are needed. The holds started once any access had been refused in 8 cycles
running. A posting's write that waits is held in the insert queue (depth 8), and the top's credit
for the queue closes ``post_ready`` only with 6 slots held, so a wait of a few tens of cycles costs
no posting rate; each hold costs a header cycle. With headers on four occupied sets, two of them
buffered, and a tag-wildcard posting every sixteenth cycle, runs of 8 lookup reads started holds
that release 1.4, which had none for postings, did without: 988 to 999 headers per 1000 cycles in
more than half the rounds.

Fix (10c08b3). The postings start the holds only once the queue's head has waited 8 cycles for its
entry word, its read and its write together, while three or more postings wait for theirs (the
queue's ``backlog`` output), or once the head has waited 32 cycles alone. A write-back or an
injection starts them after 8 refusals running, as before, since a waiting corrected word takes a
buffer entry whatever the posting rate. The holds then run every fourth cycle, in the banks' hold
cycles, until the table is idle, as before, and while the queue's head is a posting beside a stored
entry, an injection waits or a read-modify-write is under way, the table also holds in the next
cycle. The two freed cycles are consecutive: the read at the second reaches the check stage three
cycles later, in the first freed cycle of the next four, where the read-modify-write unit's write
takes it directly, and the next posting's read takes the second. The cost is two header cycles in
four while such postings are served under lookups in every cycle: one match a cycle is missed, and
headers are accepted at 500 per 1000 cycles there. The posting rate is not eased.

Four other forms were simulated and not committed (four-state simulator, burst run and the
rotations by hand). (1) The postings' holds after 8 refusals running while two or more postings
waited: seed 7 gave 997 headers in a round of ``wildcard_free_cycles``, where the head's write had
waited 16 cycles until the next posting came. (2) The same with three or more waiting: every seed
passed, but postings beside stored entries over two, four and five sets never started the holds
(34, 23 and 16 postings). (3) At any refusal while three or more waited: the burst run's
``wildcard_context`` case, whose postings beside stored entries drain with four waiting at most
and no hold on release 1.5, raised holds, and the bench's own model then met a posting whose set
count it could not decide, with every seed. (4) Three or more waiting and a head's wait of 8
cycles, judged only in a cycle with a refusal: as (2), since the head's wait passed 8 in the cycles
of its read pipeline, when nothing is refused. The committed form judges the head's wait, counted
from the cycle it became the head and not reset by its own read, in every cycle; with it the
``wildcard_context`` and ``wildcard_spread`` cases raise no hold, as on release 1.5 (a probe that
counted ``lookup_hold`` per 100 cycles, not committed).

.. list-table:: Tests and their results (four-state simulator, top bench of 64cd1dc)
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Release 1.5 (RTL of aa06eba)
     - Release 1.6 (10c08b3)
   * - Burst run, ``wildcard_rotation`` beside stored entries: n + 2 sets hold a tag-wildcard
       posting each, every set of the stream's postings holds one of another source in way 0;
       headers rotate over n sets from the third; a posting every fourth cycle, 160-cycle window
       from the 40th cycle after the first header
     - n = 2: 34 postings, 160 headers; n = 3: 33, 120; n = 5: 16, 160; n = 6: 20, 120; n = 8:
       21, 120
     - 40 postings and 80 headers for each n
   * - The same case with postings to empty sets, n = 6 and 8 (release 1.5's test)
     - 40 postings, 120 headers
     - 40 postings, 120 headers
   * - Burst run, ``wildcard_free_cycles``, three rounds: 1000-cycle window from cycle 1000 of 3000
     - 996 to 999 headers in 12 of the 21 rounds; 1000 flits and 250 postings in every round
     - 1000 headers, 1000 flits and 250 postings in every round
   * - ``+test=wildcard_free_cycles +free_cycles_rounds=10``, seeds 1 to 8
     - 45 of 80 rounds under 1000 headers (988 to 999)
     - 1000 headers in all 80 rounds
   * - Verdict of the burst run, seeds 1 to 3 and 5 to 8
     - ``BENCH FAIL`` with every seed
     - ``BENCH PASS`` with every seed
   * - Every run of the top's design file (default seeds)
     - burst fails, the other 11 pass
     - all 12 pass

By hand on 10c08b3 (default seed): beside stored entries with n = 4 and 12, 40 postings and 80
headers; postings to empty sets with n = 2, 3, 4 and 5, 40 and 160, with n = 12, 40 and 120; the
counts run's ``count_wildcard_waiting`` rounds 40 postings and 160 headers each.
