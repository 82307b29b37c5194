faults-2: the wildcard table's double count and the test that shows it
=======================================================================

Release 1.3 mends one RTL fault of release 1.2: the wildcard table counted one corrected
single-bit error twice in CNT_ECC_CORR. The check stage of its entry-word pipeline counted a
correction in any cycle, but kept the corrected word in its two-word buffer only in a cycle
without a word write, and a lookup's allocation, or a posting's write, could replace a buffered
word that still waited for its write-back. In either case the stored word kept its error, and the
scrubber corrected and counted it again.

Fix (47bc82e). A word at the check stage with a single-bit error keeps writes and write-backs off
the entry port for that cycle, except the read-modify-write unit's own write of that word, which
holds the correction. No allocation takes a buffered word that waits for its write-back. A
correction counts only when it is kept, in the buffer or by that write. A correction that finds
both buffered words waiting, neither of them its own, stays in the memory for the scrubber or a
later lookup (doc/interface.rst, ECC counters). An assertion in the wildcard unit holds that every
correction met during a flush is kept and counted. The search for the same cause covered every
write of the entry port (a posting's write with or without a read, an injection, a buffered
write-back) and every allocation of the buffer (a lookup's or scrub's word at the check stage, a
posting's write); all of them now keep or leave a correction as above.

.. list-table:: Tests and their results
   :header-rows: 1
   :widths: 24 28 24 24

   * - Case
     - Test
     - Release 1.2 (9b469f4)
     - Release 1.3 (47bc82e)
   * - A lookup's correction in the cycle of a posting's write, and corrections waiting in the
       buffer while further lookups read the memory
     - top bench, ``counts`` run, wildcard cases (83d2fa1; alone as ``+test=count_wildcard``)
     - ``BENCH FAIL``, 3 errors in both simulators: the posting accepted 2 cycles after the header
       (CNT_ECC_CORR +3 where the rule gives +2, the probe's error included), errors at header
       places 1 and 2 (+4 for +3) and at places 3 and 4 (+4 for +3, through a write-back granted
       in the cycle of a correction)
     - ``BENCH PASS``: 13 rounds +2 each, 3 buffer rounds +3 each
   * - The same causes at the unit's ports
     - wildcard unit bench, ``counts`` case
     - ``BENCH FAIL``, 3 errors ("lookup corrections beside a posting's write: 7 corrected pulses,
       expected 6", "two corrections waiting and a third word read: 3, expected 2", "two
       corrections waiting and a posting written: 3, expected 2")
     - ``BENCH PASS``

The top bench's failing runs used a worktree of 9b469f4 with the new bench file copied in, and
the four-state simulator and the sign-off command's bench check (Verilator); the passing run is
``make simulate-counts`` on 83d2fa1. The other runs of the wildcard unit bench (random, inject,
ecc, pending, throughput, flush, seeds 1 and 2) and all twelve top bench runs pass on 47bc82e in
the four-state simulator.

Each round of the top bench's case checks the count once the scrubber has passed its sets, found
by a probe posting with its own error in the next set of the scrubber's order, rather than after
a fixed wait of 6,000 cycles, since the bench's time limit would not hold sixteen such waits. The
rounds rest on the design as built: the scrubber visits one set every 65 idle cycles in order,
and in the buffer rounds every lookup reads the memory because the injections take the error
sets' words out of the buffer; nothing at the ports shows those reads. The failing offset (a
posting accepted 2 cycles after the header) is the design's own timing, and the sweep from 6
cycles before to 6 after covers it if that moves.
