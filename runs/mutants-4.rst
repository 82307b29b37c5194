mutants-4: a sweep of the bank correctors in the ecc run
========================================================

mutants-4 adds one case to the top bench, a sweep of single-bit errors over the bank entries, for
survivor 9 of the top's second draw (runs/mutants-3.rst), and runs both mutant draws again. The
case is folded into the ecc run, so the design file keeps its 11 runs. rtl/ is unchanged, and every
figure below comes from commit 75b3664 unless stated otherwise.

The correction sweep
--------------------

At the end of the ecc run, 8 empty sets of each bank, drawn from the seed, are filled with 8
postings each. Every way of these 32 sets then gets a single-bit error through the injection
registers, each at a codeword bit of its own. The bits follow one order of the 128 codeword bits
for each half of the tag word (even and odd ways), drawn from the seed, and bank *b* takes places
32\ *b* to 32\ *b* + 31 of that order. Every data and check bit of both halves therefore meets the
read-modify-write corrector of one bank. No header is sent until the scrubber has passed the
memory twice after the last injection. Read after the first pass, CNT_ECC_CORR must have risen by
exactly the number of injected errors since the injections began, and it must not change in the
second pass. CNT_ECC_UNCORR must still equal the reference model's count. Before each injection the bench checks in the reference model that the
set holds 8 stored postings, so every error is in a stored entry and, with no lookup, counts once
under the rule of both releases. A header for each of the 256 postings follows, and each must
take its own posting.

The scrubber's pace is taken from doc/bank.rst (8 cycles for a word with a valid way, 1 for any
other word, 2 more for a write-back). One pass over the filled banks is about 540 cycles, and the
bench waits 100 cycles more for each pass.

Time
----

The injections set the sweep's length. Each takes two APB writes (target, then ``INJ_GO``), with
the codeword bit written once for all injections of that bit, and comes to 60 core cycles. The
scrubber and the checks add little.

.. list-table::
   :header-rows: 1

   * - Sweep
     - Errors
     - Injection cycles
     - ecc run, simulated
     - ecc run, Verilator alone
   * - none (f9da330)
     - 0
     - 0
     - 26 us
     - 3.7 s
   * - 8 sets per bank (the bench)
     - 256
     - 15,438
     - 45 us
     - 7.1 s
   * - 32 sets per bank (``+sweep_sets=32``)
     - 1,024
     - 61,518
     - 96 us
     - 15.5 s

A sweep of every bit of every bank's correctors (32 sets per bank) would add about 70,000 cycles,
about 14 s of the bench's total at the sign-off command's pace (the ecc run simulated 5 us a
second there), against 7.7 s left under the limit of 40 s. The bench therefore sweeps 8 sets per bank, a quarter of the 1,024 places
(bank, half, codeword bit), and ``+sweep_sets=32`` runs the whole sweep outside the sign-off
bench. ``signoff run signoff/tme_top.toml --only bench,coverage -j 4`` (build/retry/bench_sweep)
passed: bench 15 of 15 items with 35.8 s of RTL simulation (``rtl_simulation_s``, 32.3 s before,
limit 40 s), the ecc run 9.0 s of it, coverage 99.45% of lines and 98.40% of branches as before.

Seen to fail
------------

The survivor's text in the seed-2 draw of mutants-3 reads: ``rtl/tme_secded_dec.sv:53:
u_bank3.u_rmw.g_decode[0].u_correct.code[125] inverted in 'syndrome == COLUMNS[bit_index]', in
the logic of u_bank3.u_rmw.g_decode[0].u_correct.data (Yosys's $eq, pin A, bit 5 of 8)``. In a
scratch copy of rtl/ it was applied by hand to that one instance, the even half of bank 3's unit:
the compare for data bit 114 takes syndrome bit 5 inverted, so it tests ``0xff`` instead of
``0xdf``. The ecc run was built in Verilator as the bench check builds it (``+verilator+seed+1``).

.. list-table::
   :header-rows: 1

   * - RTL
     - Sweep
     - Result
   * - rtl/
     - 8 sets per bank
     - passes, CNT_ECC_CORR 59 before the injections, 315 after the first pass (+256), no change
       in the second
   * - rtl/
     - 32 sets per bank
     - passes, CNT_ECC_CORR 59 to 1,083 (+1,024), no change in the second pass
   * - mutant
     - 8 sets per bank
     - passes: with the default seed, bit 114 of the even half falls to bank 2 (a display in a
       scratch copy of the bench)
   * - mutant
     - 32 sets per bank
     - fails in cycle 85,724, during the injections: ``return of cookie 677da7b9 with sequence
       number 2184 not expected``, 20 errors, run stopped
   * - eco/ patches applied (``make eco-source``)
     - 8 sets per bank
     - passes, CNT_ECC_CORR 76 to 332 (+256), no change in the second pass

With the mutant, the scrubber's visit of the entry holding the error at bit 114 left that bit
inverted, and a flush returned the stored postings. By reading tme_bank_rmw.sv, the age check
takes the corrected word, in which bit 114 (sequence-number bit 42) is still set, so the entry
looks 2^44 or more postings old and the scrubber raises a flush request. This was read and not
probed. runs/mutants-3.rst expected the error to be counted again at each scrub instead.

``make eco-source`` applies both patches (the bench patch with line offsets only). On the patched
RTL the counts run also passes with the new ``apb_write`` argument.

The draws
---------

Both draws ran with ``signoff run signoff/tme_top.toml --only mutants -j 4`` on 75b3664, one after
the other, first with ``--seed 2`` (build/retry/mut_seed2), then with the default seed
(build/retry/mut_default).

.. list-table::
   :header-rows: 1

   * - Draw
     - Bench 8e6e1c6 (mutants-3)
     - Bench 75b3664
     - Bar
   * - All modules, ``--seed 2``
     - 25 of 30 (83.3%)
     - 25 of 30 (83.3%, 1,071 s)
     - 26
   * - Control logic, ``--seed 2``
     - 16 of 20
     - 16 of 20
     - 14
   * - All modules, default seed
     - 26 of 30 (86.7%)
     - 27 of 30 (90.0%, 997 s)
     - 26
   * - Control logic, default seed
     - 16 of 20
     - 16 of 20
     - 14

The second draw still misses its bar by one mutant, with the five survivors of mutants-3
(rtl/tme_bank_queue.sv:192, tme_top_flush.sv:156, tme_bank_lookup.sv:444, tme_wildcard.sv:871 and
tme_secded_dec.sv:53). In the default draw the ecc run now catches rtl/tme_bank_rmw.sv:731
(``u_bank3.u_rmw.granted_q inverted as the condition of 'if (op == OP_SCRUB && insert_any)'``),
which survived the bench of 8e6e1c6. The sweep is the only change to that run, so it is taken to
be the catch, though no run without it was made. The default draw's survivors are now
rtl/tme_top_select.sv:450, tme_top_returns.sv:334 and tme_bank_key_compare.sv:46.

Open
----

- The sweep in the bench reaches each (half, codeword bit) place in one bank only. Which bank
  is drawn from the seed, so whether a fault in one corrector's compare is caught rests on the
  draw. Survivor 9 is caught only by the whole sweep, which the bench's time limit does not allow,
  so the top's second draw stays under its bar of 85%.
- The other survivors of mutants-3 stand as listed there.

On release 1.1
--------------

After the merge (d2b2ea9), the same draws on the patched RTL and bench of release 1.1
(signoff/tme_top_eco1.toml, eight jobs and six):

- ``--only bench,coverage,mutants --record -j 8`` (683 s): bench 16 of 16 (the counts run
  included), 48.4 s of RTL simulation on a machine shared with the second draw, coverage 99.46% of
  lines and 98.44% of branches, mutants 27 of 30 (90.0%) and 18 of 20 (90%), with the default
  draw's survivors above and control survivors tme_bank_lookup.sv:317 and tme_wildcard_queue.sv:224.
- ``--only mutants --seed 2 -j 6`` (895 s): 25 of 30 (83.3%, fails the bar of 26) and 16 of 20,
  with the five survivors above.

This is the third round of cases for the second draw (3b55706, the near_key run of mutants-3,
and this sweep). It stays under its bar, and is listed as open with the reasons given here and in
runs/mutants-3.rst.
