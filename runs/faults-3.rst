faults-3: two buffered wildcard corrections close the posting port
==================================================================

Release 1.4 mends one RTL fault of release 1.3. The wildcard table keeps a corrected word in its
two-word buffer until the word's write-back, and since release 1.3 no allocation replaces such a
word. With two corrected words buffered, no lookup word could enter the buffer, so headers that
alternated over two other occupied wildcard sets read the entry SRAM in every cycle. A write-back
or a posting's write takes only a cycle without a lookup read, so neither got the port. The
table's insert queue filled, the top's wildcard credit fell below 3, and ``post_ready`` stayed 0
for every posting, bank postings included, until the headers paused. The same cause, a write-back
that never finds a free cycle, also held with one corrected word and headers rotating over three
other occupied sets: their words took turns in the free buffer word, the port was busy with
lookup reads and with the postings' writes that took the few cycles left, and the postings fell
to 34 in 160 cycles.

Fix (2160013, completed in 03ebcc7). The table counts the cycles in which a write-back waits for
the entry port. At the 8th in a row it raises ``lookup_hold`` for one cycle, a registered output,
and the top keeps ``hdr_ready`` at 0 for one cycle beside the banks' holds, so the table's lookup
stage 1 is empty 4 cycles after the hold. From the hold until it is granted, and whenever both
buffered words wait, the write-back goes ahead of postings' writes and injections, so it takes the
cycle that the hold frees or an earlier one. The count rule of release 1.3 is kept: a correction
counts once it is kept, and one that finds both buffered words waiting stays in the memory for a
later read. An assertion at the top holds that no wildcard lookup is presented 3 cycles after a
hold.

The first form of the fix (2160013) counted only the cycles in which a lookup read refused the
write-back and gave it priority only while both buffered words waited. It passed the case of the
two alternating sets, and a probe of the same workload over three sets (a local edit of the
bench) found the rest: with one corrected word the count started again in every cycle that a
posting's write took, and with two the second write-back waited behind the postings' writes.
The bench case gained those rounds, and 03ebcc7 counts every waiting cycle.

.. list-table:: Tests and their results (``+test=count_wildcard_waiting``, four-state simulator)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Round of the top bench's ``count_wildcard_waiting`` case (counts run, 7ca28fc)
     - Release 1.3 (956c74a)
     - 2160013
     - Release 1.4 (03ebcc7)
   * - Two words corrected by the first two headers, headers alternating over two other occupied
       sets, wildcard postings to empty sets every fourth cycle
     - 0 postings, ``post_ready`` 0 throughout
     - 40 postings, 160 headers
     - 40 postings, 160 headers
   * - One word corrected, headers rotating over three other occupied sets
     - 34 postings
     - 34 postings
     - 40 postings, 160 headers
   * - Two words corrected, headers rotating over three other occupied sets
     - 0 postings, 7 in the first 28 cycles
     - 22 postings, 149 headers
     - 40 postings, 160 headers
   * - Verdict, CNT_ECC_CORR
     - ``BENCH FAIL``, 4 errors; count +2, +1, +2
     - ``BENCH FAIL``, 2 errors
     - ``BENCH PASS``; count +2, +1, +2

Postings and headers are counted in the 160 cycles from the 40th after the first header; the
count of corrected errors is read after the scrubber has passed every set. Without any error,
both workloads take 40 postings on every one of these RTL versions. The runs on release 1.3 and
on 2160013 used worktrees of those commits with the bench file of 7ca28fc copied in. On release
1.3 the counts run also failed in the sign-off command's bench check (Verilator). On 03ebcc7 all
twelve runs of the top's design file pass in both simulators, and the wildcard unit bench (random,
inject, ecc, pending, throughput, counts and flush, seeds 1 and 2) and the top unit bench pass in
the four-state simulator. The wildcard unit bench connects the new port but does not follow the
hold, so it does not exercise the fix.

A run of the first round on 2160013 with the table's grants printed (a local edit, not committed)
showed the sequence in the unit's cycles: the two corrections kept at 947 and 948, the hold at
956, the first write-back at 960 in the empty stage-1 cycle, the queued postings' writes every
third cycle from 964, and the second write-back at 1012 in a cycle that the postings left.

Unmet. A round run alone with no error and headers over three sets (``+test=count_wildcard_waiting
+waiting_errors=0 +waiting_sets=3``) fails in the four-state simulator with 6 errors, on release
1.3 and on 03ebcc7 alike: CNT_ECC_CORR reads X, and one header goes unexpected. In that run no
earlier case has written the SRAM word of one of the stream's sets, and the scrubber reads it in
the cycle after the set's first posting is accepted. The way's valid bit is then 1 while its
posting still waits in the insert queue, and ``check_holds_port`` (release 1.3) takes the
decoder's single-error flag of that way without masking the queued way, so the unknown word makes
the grant of the posting's write unknown. With the SRAM model's words set to a fixed pattern
before the run (a local edit) the same run passes. With known bits in place of the unknown word,
the flag can at most keep the port for that one cycle. The committed rounds and the design file's runs do not meet the case;
the RTL is left as it is for this release.
