faults-3: two buffered wildcard corrections close the posting port
==================================================================

Release 1.4 mends one RTL fault of release 1.3. The wildcard table keeps a corrected word in its
two-word buffer until the word's write-back, and since release 1.3 no allocation replaces such a
word. With two corrected words buffered, no lookup word could enter the buffer, so headers that
alternated over two other occupied wildcard sets read the entry SRAM in every cycle. A write-back
or a posting's write takes only a cycle without a lookup read, so neither got the port. The
table's insert queue filled, the top's wildcard credit fell below 3, and ``post_ready`` stayed 0
for every posting, bank postings included, until the headers paused.

Fix (2160013). The table counts the cycles in which lookup reads keep a waiting write-back from
the entry port. At the 8th in a row it raises ``lookup_hold`` for one cycle, a registered output,
and the top keeps ``hdr_ready`` at 0 for one cycle beside the banks' holds, so the table's lookup
stage 1 is empty 4 cycles after the hold and the write-back takes the port. While both buffered
words wait, a write-back goes ahead of postings' writes and injections, so the hold cannot be
spent on another write. The count rule of release 1.3 is kept: a correction counts once it is
kept, and one that finds both buffered words waiting stays in the memory for a later read. An
assertion at the top holds that no wildcard lookup is presented 3 cycles after a hold. The hold
follows every waiting write-back, whatever keeps the lookups reading: the buffer full of waiting
words, as in this case, or lookups that rotate over more occupied sets than the buffer's free word
holds. A posting's write and an injection wait for free cycles as in release 1.3. They are not
held back by a waiting write-back unless both buffered words wait, and once the write-backs are
done the lookups' words enter the buffer again and free the port.

.. list-table:: Tests and their results
   :header-rows: 1
   :widths: 24 28 24 24

   * - Case
     - Test
     - Release 1.3 (956c74a)
     - Release 1.4 (2160013)
   * - Two wildcard words corrected by headers, then headers every cycle alternating over two other
       occupied sets, wildcard postings to empty sets every fourth cycle
     - top bench, ``counts`` run, ``count_wildcard_waiting`` case (ba5141d; alone as
       ``+test=count_wildcard_waiting``)
     - ``BENCH FAIL``, 1 error, in both simulators: 0 postings in the 160 cycles from the 40th
       after the first header, ``post_ready`` 0 throughout; CNT_ECC_CORR +2
     - ``BENCH PASS``: 40 postings (250 per 1000) and 160 headers in those cycles; CNT_ECC_CORR +2
   * - The same workload with no error and with one
     - the same case with ``+waiting_errors=0`` and ``+waiting_errors=1``
     - 40 postings in both
     - 40 postings in both

The failing runs used a worktree of 956c74a with the bench file of ba5141d copied in: ``make
simulate-counts`` in the four-state simulator and the sign-off command's bench check (``--only
bench``, Verilator), whose counts run failed with the same message. On 2160013 all twelve runs of
the top's design file pass in both. The wildcard unit bench connects the new port but does not
follow the hold, so it does not exercise the mend.

A run of the case on 2160013 with the table's grants printed (a local edit, not committed) showed
the sequence in the unit's cycles: the two corrections kept at 947 and 948, the hold at 956, the
first write-back at 960 in the empty stage-1 cycle, the queued postings' writes every third cycle
from 964, and the second write-back at 1012 in a cycle that the postings left. One hold, so one
header cycle, was spent.
