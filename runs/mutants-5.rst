mutants-5: answers to the survivors of release 1.2's draws
==========================================================

Release 1.2's sign-off (runs/signoff-8.rst, signoff-9.rst) left ten survivors in the default
draws: two in the bank, two in the delivery partition and six at the top. This record gives each
its answer: a case in the level's own design bench that fails with the mutant and passes without
it, or a reason why no run can see it. rtl/ is unchanged. The bench cases and the proof came after
release 1.2 (tag v1.2, commit 04db901) and are not part of its sign-off; the draws below ran on
commit d8c6b3c, which holds every case of this record but the bank's last three commits
(18ec858, 0c98f74, c00af75), unless stated otherwise.

Each mutant was applied by hand to one instance in a scratch copy of rtl/ (a parameter on the
instance that the survivor names), the touched run was simulated with and without it, and the
scratch edit was then undone.

.. list-table:: Survivors and their answers
   :header-rows: 1
   :widths: 26 30 44

   * - Survivor
     - Answer
     - With the mutant / without
   * - bank ``rtl/tme_bank_key_compare.sv:57``, way 5, byte 3: a difference of key bits 24 and 25
       is taken for one bit
     - bank bench ecc run (e0ff95e): every way of 63 full sets gets each adjacent key-bit pair
       inverted with the check bits that both columns hold, so the syndrome is the union of the
       pair's columns; a lookup of the entry's key must miss (doc/bank.rst, Lookup: an entry with
       an uncorrectable error never matches)
     - ``BENCH FAIL cycle 137614 (ecc): lookup of set 44 key a2f6833c23d11653a7: hit 1, expected
       0`` (seed 4) / BENCH PASS, 139,001 cycles (128,717 before)
   * - bank ``rtl/tme_bank_rmw.sv:270``, ``last_insert`` updated while the unit is busy
     - bank bench insert run (4dc811a): inserts in every cycle that a credit allows; once the
       credits out ahead of an insert X, and 9 more, have come back, at least 8 younger inserts
       are written, so X is written too (doc/bank.rst, Inserts and credits: an insert starts after
       at most 7 others); a double-bit error injected into X's way must then stay, and a lookup of
       X must miss with a fault
     - ``BENCH FAIL cycle 4257 (insert): lookup of set 3 key 9a50ce72e4e3e9769a read an
       uncorrectable way of its signature and reports no fault`` (seed 3; seeds 1 to 12 fail) /
       BENCH PASS, 6,486 cycles (3,546 before)
   * - delivery ``rtl/tme_clock_gate.sv:8``, queue entry 23's gate clocked inverted
     - none can see it: the mutant writes entry 23 half a cycle early with the same data, which
       shows only where the entry is written and read in one cycle. ``make prove-delivery-queue``
       (5d6e650, bd152fd) proves that this never happens under the sender's 32 credits
     - the bench passes with the mutant (all runs). The step from the proof to the mutant is
       argued, not run: the proof's harness passes the clock through every gate
   * - delivery ``rtl/tme_delivery_queue.sv:159``, the clamp of ``read_index`` taken away
     - none can see it: the clamp acts only at a read pointer of 31, and the proof shows both
       pointers within 0 to 30 from reset on; the proof passes with the mutant applied too
     - the bench passes with the mutant (all runs)
   * - top ``rtl/tme_top_returns.sv:334``, bit 1 of ``claims`` inverted in ``post_return_ok``
     - none found: the inversion changes the result only at ``claims`` of 13 or 15, and
       ``claims`` is the return queue's fill (at most 4) and seven one-bit terms, at most 11.
       Argued from the RTL; a scratch monitor over all 12 runs saw at most 4. Not proved by a tool
     - not applicable
   * - top ``rtl/tme_top_select.sv:450``, sequence bit 5 of pool slot 6 stuck at 1
     - none found: slot 6's sequence is read only when a later header picks it, and admission
       keeps the pool and the headers in flight at 7 at most, so a header that fills slot 6 has
       none behind it. Argued from the RTL and a scratch monitor (slot 6 filled once, in the
       ordering run, never picked); not proved by a tool
     - not applicable
   * - top ``rtl/tme_wildcard_queue.sv:224``, bit 1 of the free pointer's next value inverted
       (the mux's input is the whole result of the ``if``, so the bit flips while the pointer
       waits too)
     - top bench burst run (1a7f8e7): the wildcard drain case, four rounds in which lookups over
       seven wildcard sets hold about six wildcard postings in the insert queue until the headers
       end, so that they finish on consecutive cycles; each round ends in a flush that must end
       (doc/specification.rst, Flush, step 3). With the mutant two freed slots stay occupied and
       the flush waits for ever
     - ``ERROR cycle 13134: wildcard drain, round 3: flush: not drained after 2000 cycles ... 1
       flushes without their status 6 completion`` / BENCH PASS
   * - top ``rtl/tme_bank_lookup.sv:317``, bank 3: ``|s2_read`` inverted in ``buffer_merge``
     - top bench burst run (cc77dba): the one-set case, in each bank: 200 headers to one set, then
       to a second and a third, each set's first header reading one word and the rest the others,
       so that each set takes its own entry of the three-entry set buffer and later words must
       merge into it; postings every fourth cycle must keep 245 per 1000 in each set's window.
       The sign-off's mutant is one entry's copy: hand mutants that invert all three entries fail
       the two-set case, but each single entry's passed it, and the one-set case fails each
     - ``ERROR cycle 16202: one set: 125 postings per 1000 cycles while headers go to set 0 of bank
       3, expected 245 or more`` (entry 0; entries 1 and 2 fail alike in sets 1 and 2) / BENCH
       PASS, 16,694 cycles with the drain case (8,504 before both)
   * - top ``rtl/tme_bank_rmw.sv:727``, bank 2: ``push_k`` of write-back place 0 inverted in its
       clock gate's enable
     - top bench ecc run (9a00f3c, 8b63b2f): in each bank five postings take single-bit errors
       that headers miss, so every place of the write-back queue holds a waiting write-back; a
       second error must again be a single one, and each posting must still be found
     - ``ERROR cycle 63548: unexpected notification with no such header outstanding`` / BENCH
       PASS, 66,294 cycles (55,364 before)
   * - top ``rtl/tme_bank_key_compare.sv:46``, bank 3, way 4: a bit of one key bit's column
       (key bit 14, column 0x2a) dropped
     - top bench ecc run (31072ce, 8b63b2f): in each bank eight postings in an empty set, way w of
       bank u with a single-bit error at key bit 8w + 18u modulo 72, so each of the 32 key
       comparators sees another bit; a header for each key must find its posting
     - ``ERROR cycle 58570: unexpected notification with no such header outstanding`` / BENCH
       PASS (the same run)

The second draw
---------------

The top's second draw (``signoff run signoff/tme_top.toml --only mutants --seed 2``), not run on
release 1.2 before, caught 25 of 30 (83.3%) and 16 of 20 in control logic on commit 1a7f8e7, as
on release 1.1 (runs/mutants-4.rst). The release bars bind the default draw; this one is a review.
Its eight survivors:

.. list-table:: Survivors of the second draw and their answers
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Answer
   * - ``rtl/tme_bank_queue.sv:198``, bank 1, bit 2 of pending slot 5's key signature stuck at 0
     - open. By reading the RTL (not probed), it shows only if slots 0 to 4 of bank 1's insert
       queue are pinned by lookups of one set, slot 5 holds a posting whose signature has bit 2
       set, a header with that posting's key is in stage 1 in the cycle the slot is freed, and a
       new posting takes slot 5 within the next two cycles. No case reaches both one-cycle windows
   * - ``rtl/tme_top_flush.sv:156``, the store term of ``check_load`` for slot 3 stuck at 0
     - no run can see it: postings are accepted at least two cycles apart and a checked posting
       falls due at most 5 cycles after it enters the check queue, so at most three wait and slot
       3 of the four is never filled. A scratch k-induction proof of tme_top_flush, with those two
       facts assumed of its neighbours, passed (and failed at step 7 without the spacing); it is
       not committed. A probe over all 12 runs never filled slot 3
   * - ``rtl/tme_bank_lookup.sv:446``, bank 1, bit 222 of buffer entry 1's word 0 stuck at 0
     - top bench ecc run (d8c6b3c): the buffer places case loads word 0 of three sets into the
       three entries of bank 1's set buffer and injects an error at that bit of way 1 in each in
       turn; CNT_ECC_CORR must rise by exactly 3 and every posting must match. With the mutant:
       ``buffer places: CNT_ECC_CORR rose by 2``; the same fault in entries 0 and 2 fails alike
   * - ``rtl/tme_wildcard.sv:877``, the entry buffer's replacement order inverted
     - top bench burst run (088a7ec): wildcard postings every fourth cycle while headers alternate
       over two wildcard sets that hold postings; the rate must be at least 245 per 1000 with no
       wait of ``post_ready`` over 3 cycles. With the mutant: 236 per 1000, a 16-cycle wait
   * - ``rtl/tme_secded_dec.sv:53``, bank 3, even half: the corrector of data bit 114 compares a
       wrong syndrome
     - top bench ecc run (7dd1019): one single-bit error at codeword bit 114 of way 0 in bank 3,
       found by the scrubber, must raise CNT_ECC_CORR by 1 and both postings of the set must
       match. With the mutant the bit is written back uncorrected, the entry looks aged and is
       returned (``aged return of cookie 2774e5ab not expected``). The correction sweep still
       reaches a quarter of the 1,024 corrector places
   * - ``rtl/tme_wildcard_queue.sv:113``, queue slot 7's written tag word still counted as pending
     - top bench burst run (a4296d1): the written-neighbour case keeps the descriptor port busy
       while wildcard postings take way 0 and then way 1 of empty sets, so a way-1 insert finds
       way 0 written while its slot is not yet freed, once in each of the eight slots. With the
       mutant the insert writes way 0 as zeros and a header leaves unexpected
   * - ``rtl/tme_top_status.sv:147``, bit 14 of the length-error count inverted
     - no run can see it: no register reads the count; IRQ_STATUS bit 4 tests only whether it
       changed between two bundles, and the inverted bit, fed back through the increment too,
       gives a sequence of values that repeats only every 2^32 errors, so two bundles are equal
       under the mutant exactly when they are without it
   * - ``rtl/tme_top_select.sv:319``, ``fault_now`` stuck at 0 in the final select's cut
     - no run can see it, by reading the RTL: a bank raises its flush request in the cycle of its
       faulted response and the wildcard unit three cycles before its fault, so ``flush_cut`` is
       already 1 whenever ``fault_now`` is; a probe of the ecc run's five faults agreed. Not proved
       by a tool

The draws on the new bench
--------------------------

Each draw ran with ``signoff run signoff/LEVEL.toml --only mutants`` and its own ``--out``; rtl/
is release 1.2's, so each draw picks the same mutants as before.

.. list-table::
   :header-rows: 1

   * - Draw
     - Release 1.2 (signoff-8, signoff-9)
     - This bench
     - Bar
     - Survivors left
   * - tme_bank, default (bd152fd, 570 s at 4 jobs; c00af75 the same)
     - 29 of 30 / 19 of 20
     - 30 of 30 / 20 of 20
     - 26 / 14
     - none
   * - tme_top, default (788 s at 5 jobs)
     - 27 of 30 / 17 of 20
     - 28 of 30 / 20 of 20
     - 26 / 14
     - ``tme_top_select.sv:450`` and ``tme_top_returns.sv:334``, argued above
   * - tme_bank, ``--seed 2`` (c00af75, 555 s at 5 jobs)
     - not run
     - 29 of 30 / 18 of 20 (27 of 30 / 18 of 20 on d8c6b3c)
     - 26 / 14
     - ``tme_bank_rmw.sv:489`` (open), ``tme_bank_rmw.sv:421``, ``tme_bank.sv:547`` (argued below)
   * - tme_delivery, ``--seed 2`` (d8c6b3c, 156 s at 6 jobs)
     - not run
     - 30 of 30 / 20 of 20
     - 26 / 14
     - none
   * - tme_top, ``--seed 2`` (1,060 s at 5 jobs)
     - 25 of 30 / 16 of 20 (1a7f8e7)
     - 28 of 30 / 18 of 20
     - 26 / 14
     - ``tme_bank_queue.sv:198`` (open), ``tme_top_flush.sv:156``, ``tme_top_status.sv:147``,
       ``tme_top_select.sv:319`` (argued above)

The delivery partition's bench is unchanged; its two survivors of the default draw are answered by
the proof. Its second draw (``--seed 2``, d8c6b3c, 156 s at 6 jobs) caught 30 of 30 (2 more
proved equivalent) and 20 of 20. The bank's second draw (d8c6b3c, 464 s at 6 jobs) caught 27 of
30 and 18 of 20. Cases for two of its survivors came next, and the bank unit bench (an extra bench
of the configuration, counted for coverage and mutants but not at a release) was mended, since
its run ``test=all`` seed 2 with a random start failed the bank's hold assertion
(``rtl/tme_bank.sv:464``) in the sign-off command's coverage build: it had left
``rsp_lookup_hold`` unconnected and presented lookups in the fourth cycle after a hold (c00af75;
the two simulators order that bench's drives at the clock edge a cycle apart, so a lookup now
waits in both cycles that may be the fourth). On c00af75 the bank's default draw caught 30 of 30
and 20 of 20 (602 s), its second draw 29 of 30 (93.3% by the design bench alone) and 18 of 20
(555 s), and ``--only bench,coverage`` passed (15 of 15 items; 99.46% of lines, 98.89% of
branches), each run on the bench before a change of one comment line in c00af75.

.. list-table:: Survivors of the bank's second draw and their answers
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Answer
   * - ``rtl/tme_bank_key_compare.sv:46``, way 5: a bit of key bit 3's column inverted
     - bank bench ecc run (18ec858): a single-bit error at every key bit of every odd way, each
       looked up by the entry's own key before anything else reads the word; 288 corrections
       must give exactly 288 corrected pulses and every lookup must hit. With the mutant: ``BENCH
       FAIL cycle 145467 (ecc): lookup of set 23 key 91638eec10abc3795e: hit 0, expected 1``. The
       older sweep reached it only where the simulator's draw led a lookup there first
   * - ``rtl/tme_bank_rmw.sv:486``, the idle term of ``hold_active`` stuck at 0
     - bank bench hot_sets run (0c98f74): once every credit is back and no write waits, no
       ``rsp_lookup_hold`` may come after 8 cycles (doc/bank.rst, Lookup hold: the holds stop when
       the unit is idle with no write waiting). With the mutant: ``BENCH FAIL cycle 6206
       (hot_sets): rsp_lookup_hold 9 cycles after the last insert credit, with no write waiting``
   * - ``rtl/tme_bank_rmw.sv:421``, ``!walk_step`` stuck at 1 in ``flag``
     - no run can see it, by reading the RTL: the flag reaches ``rsp_flush_request`` only while no
       flush is active (``rtl/tme_bank.sv:508``), every step of the flush walk falls while one is,
       and the flag is loaded again in every check step, so a walk's flag never reaches a later
       decision. All 12 runs pass with it. Not proved by a tool
   * - ``rtl/tme_bank.sv:547``, descriptor SRAM 0's enable stuck at 1
     - no run can see it: address and write enable are unchanged and a read changes no stored
       word; only the read data after a read that nobody asked for changes, and the lookup and the
       return path use that data only in the cycle after a read that they asked for
       (``rtl/tme_bank_lookup.sv:650``, the return unit's capture step). Argued from the RTL; all 12
       runs pass with it
   * - ``rtl/tme_bank_rmw.sv:489``, ``op != OP_SCRUB`` stuck at 1 in ``beside_q``
     - open: the mutant can only end the holds earlier, when a lookup lets a scrub access through
       while at most one insert waits. doc/bank.rst (Lookup hold) says the holds stop "when a
       lookup lets one of its accesses through", without saying whether a scrub access counts, and
       lists scrub write-backs among the accesses that raise holds, while the RTL never lets a
       scrub write-back end them. The 17-cycle bound holds with the mutant, and all 12 runs pass
       with the same cycle counts; a case needs that sentence settled first

Run time
--------

The top bench's runs took 186 s in all in ``signoff run signoff/tme_top.toml --only bench,coverage
-j 3`` on d8c6b3c, while the two draws above shared the machine (180 s in signoff-9's run, with
the machine to itself but for two draws of another commit). The sign-off command notes that more
than 40 s makes gate-level simulation and mutants slow; no bar is set on it. The touched runs, in
cycles: top burst 6,464 before (release 1.2) and 18,514 now, top ecc 55,364 and 68,664 (the
simulator counts 69,834 with its own start), bank ecc 128,717 and 139,001, bank insert 3,546 and
6,486. Coverage of the top bench on d8c6b3c: 99.54% of lines and 98.46% of branches (bar 90).
Every run of the three levels' design benches passed in the sign-off command's bench check on the
final bench (tme_top 16 of 16 items above; tme_bank 15 of 15 and tme_delivery 15 of 15 in CI's
check of the same benches).

What is weak
------------

- Several cases rest on the design's timing as built, not on a rule of the specification: the
  wildcard drain case needs about six postings to finish on consecutive cycles, the written
  neighbour case a tuned six-cycle release, and the buffer places case the scrubber kept away by
  postings. A change of header admission or credits could keep such a case from its state while
  it still passes on correct RTL.
- The rate cases pass only at 40 postings in a 160-cycle window (one-set case) or 245 per 1000
  (wildcard two-set case, where the mutant gives 236), so a posting lost on correct RTL would
  fail them too.
- The burst run's older ``burst_wildcard_sets`` case counts a stall on a posting offered while
  ``post_ready`` is 0, which its own source never does, so it cannot see a stall; the new cases
  count waiting postings instead.
- The correction sweep reaches a quarter of the 1,024 corrector places (bank, half, codeword
  bit), chosen by the seed; the corrector place case adds one.
- The argued survivors (``tme_top_select.sv:450``, ``tme_top_returns.sv:334``,
  ``tme_top_status.sv:147``, ``tme_top_select.sv:319``, ``tme_top_flush.sv:156``) rest on reading
  the RTL and on scratch probes; only ``tme_top_flush.sv:156`` had a scratch proof, which is not
  in the repository.
