mutants-3: the top's second mutant draw with the near_key run
=============================================================

mutants-3 is the sign-off command's mutants check at the top with ``--seed 2``, before and after
one new testbench run, on the RTL of release 1.0 (rtl/ is unchanged since 609ae66). Both runs used
``signoff run signoff/tme_top.toml --only mutants --seed 2 -j 4``. The first, on the bench of
3452e27, drew the same mutants as the seed-2 run of signoff-6, so the survivors below are those
of that draw.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bench 3452e27 (1,140 s)
     - Bench 8e6e1c6 (1,102 s)
     - Bar
   * - All modules, ``--seed 2``
     - 24 of 30 (80.0%)
     - 25 of 30 (83.3%)
     - 26
   * - Control logic, ``--seed 2``
     - 16 of 20
     - 16 of 20
     - 14
   * - All modules, default seed
     - 26 of 30 (signoff-6)
     - 26 of 30 (86.7%, 1,134 s)
     - 26
   * - Control logic, default seed
     - 16 of 20 (signoff-6)
     - 16 of 20
     - 14

The second draw still misses its bar by one mutant. The default draw, run on 8e6e1c6 with
``signoff run signoff/tme_top.toml --only mutants -j 4``, passes as before, with the survivors of
signoff-6 (rtl/tme_bank_rmw.sv:731, tme_top_select.sv:450, tme_top_returns.sv:334 and
tme_bank_key_compare.sv:46).

``signoff run signoff/tme_top.toml --only bench,coverage -j 4`` on 8e6e1c6 passed: bench 17 of 17
with 32.3 s of RTL simulation (``rtl_simulation_s``, under the 40 s limit), the near_key run
4,514 cycles and 0.9 s, coverage 99.45% of lines and 98.40% of branches.

That bench listed 13 runs, and the sign-off command's design check allows 12 (it failed on the
first whole run of release 1.1). Since 9bdd8bd the near_key case runs at the end of the ecc run,
and since 8954541 reset_core and reset_apb run as one run, resets. On release 1.1 the second draw
again caught 25 of 30 with the same survivors (runs/eco-1.rst).

The near_key run
----------------

A header whose key differs from a stored key in four bits, one in each of four bytes, is looked up
against a full bank set of that stored key. The four bits are drawn so that the changed key keeps
its bank, set and key fold, so that the lookup reads every way of the set, and so that their code
columns together cover exactly the column of one sequence-number bit. Every way holds a
single-bit error at that bit, injected while postings to the bank's other sets keep its
read-modify-write unit busy. The header must leave as unexpected, and the set's eight postings
then match in order. The run does this once in every bank.

The stimulus rests on the column order of the entry code (every weight-3 pattern, then weight 5,
then weight 7, each in rising order), which the specification does not give. If that order
changed, the run would still pass but would no longer test the case.

Checks made on the run:

- On a scratch copy of the RTL with the survivor at rtl/tme_bank_key_compare.sv:59 applied by hand
  to the comparator of way 5 of bank 0 only, the run failed in cycle 1,106: the header four bits
  off took the posting of way 5 (``completion with no such header outstanding``), and 20 errors
  followed.
- A probe in a scratch copy of the unchanged RTL showed that in each bank the header's lookup read
  all eight ways with their errors still in place (errors ``11111111``), so the scrubber corrected
  none of them first and every comparator of every bank met the case.
- In the sign-off draw the mutant is caught by ``test=near_key``.
- The run passes four-state in the simulator (``make simulate-near_key``, 4,514 cycles), and on a
  scratch copy of the RTL with eco/tme_bank_counter.patch applied (Verilator, as the bench check
  builds it).

Remaining survivors of the second draw
--------------------------------------

What was read of each, none proved by a tool:

.. list-table::
   :header-rows: 1
   :widths: 8 9 26 57

   * - Number
     - Draw
     - Place
     - Reason
   * - 1
     - all
     - rtl/tme_bank_queue.sv:192
     - Open. Signature bit 2 of slot 5 in bank 1 held at 0 stops a stage-1 lookup of that slot's
       key from pinning the slot in the cycle its writes finish. The slot is then freed, and a
       fault shows only if a posting reaches the bank within two cycles while slots 0 to 4 are
       taken, so that the refilled slot gives its new descriptor to the header in stage 4. A
       probe on a scratch stress of one bank (postings at the port's full rate, each looked up
       2 to 24 cycles after its acceptance, 100 postings) saw a freed slot taken again within
       two cycles only for slots 0 to 3. Slot 5 was taken again six or more cycles after its
       free, and once stayed occupied for about 1,000 cycles while lower slots took the
       descriptor writes. The case was not reached and the stress was not kept.
   * - 5
     - all
     - rtl/tme_top_flush.sv:156
     - Unreachable by reading. The mutated netlist shows the term of entry 3 (``check_slot ==
       3``). A posting is accepted at most every other cycle, since ``post_ready`` falls after
       each acceptance, and its check is due once the header ahead of it reaches the final
       select, a fixed number of cycles later, so at most three entries are valid at once.
   * - 7
     - all
     - rtl/tme_bank_lookup.sv:444
     - Not reachable in the bench's time. Bit 222 of word 0 of buffer entry 1 in bank 1 is bit 94
       of way 1, sequence-number bit 22, which is 1 only after 4.2 million postings. Otherwise
       only a double-bit injection at that bit of a word held in that buffer place shows it (the
       error turns correctable and the entry matches); doing that for every place of every
       buffer is over 2,000 flushes.
   * - 8
     - all
     - rtl/tme_wildcard.sv:871
     - Timing only. The recency bit of the wildcard buffer is inverted at each dirty write-back,
       which changes only which entry the next allocation replaces. The buffer is written
       through, so only whether a later lookup reads the SRAM changes.
   * - 9
     - all
     - rtl/tme_secded_dec.sv:53
     - Open. In the corrector of the even way of bank 3's read-modify-write unit, the compare for
       data bit 114 (column ``0xdf``, sequence-number bit 42) tests ``0xff``. A single-bit error
       there is written back uncorrected and counted again at each scrub. Every data bit in every
       corrector is 960 injections, about 90,000 cycles at the APB's pace, beyond the bench's
       time limit.
   * - 91
     - control
     - rtl/tme_bank_lookup.sv:560
     - Timing only. Every SRAM read of bank 0 asks for a write-back. The read-modify-write unit
       finds no error in the word, writes nothing and counts nothing, so only insert timing
       changes.
   * - 95
     - control
     - rtl/tme_wildcard_queue.sv:113
     - Not analysed beyond reading. Slot 7's tag word counts as pending until the slot is freed,
       so a lookup takes the slot's copy, which equals the word written.
   * - 102
     - control
     - rtl/tme_top_status.sv:147
     - Not observable under 16,384 length errors. The count reaches the APB domain only through
       the interrupt's change test. With bit 14 inverted at the register output the bundle
       carries count *n* as *n* XOR 0x4000 for even *n* and *n* for odd *n*, which is one to one,
       so every change still shows as one.
   * - 103
     - control
     - rtl/tme_top_select.sv:319
     - Equivalent at the ports. A bank registers its flush request in the same cycle as the
       response that reports the lookup's fault, and the wildcard unit three cycles earlier, so
       ``flush_cut`` already holds when the faulting header reaches the final select. A probe in
       the ecc run saw ``flush_cut`` set at each of the four faulting headers. The proof cannot
       see this, because the partitions are cut out at the top.

Not done: a sweep of every corrector bit, and a stress that reaches the slot reuse of survivor 1.
With the survivors above, ``--seed 2`` stays under the bar of 85% at the top.
