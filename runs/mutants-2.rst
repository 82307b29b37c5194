mutants-2: the mutant draw at the top after new bench cases
===========================================================

mutants-2 is the sign-off command's mutants check at the top (its draw covers the modules of every
level), on the RTL of commit 5357aa4 and the testbench committed with this record. Only the
testbench changed against mutants-1. Each survivor of mutants-1 that a test at the ports can reach
got a case that fails on it, and the design was not changed for any of them.

.. list-table::
   :header-rows: 1

   * - Draw
     - mutants-1
     - mutants-2
     - Bar
     - Proved equivalent (replaced)
   * - All modules
     - 21 of 30
     - 28 of 30
     - 26
     - 2
   * - Control logic
     - 13 of 20
     - 18 of 20
     - 14
     - 3

Both bars pass. The check took 1,471 s at four cores. Its verdict was FAIL only because the row
``tme_top:mutants`` in signoff/pending then had nothing failing under it; the row is removed. The bank's and the delivery partition's own draws were not run.

The RTL changed between the two runs in the wildcard queue, the wildcard unit, the returns unit
and the ingress, so the draw moved by a few places. The free-pointer mutant of the wildcard queue
(mutants-1 number 13) left the draw for a stuck slot bit in the queue's search (number 8, caught
by the random run), and the numbers of the returns unit's claims (9), the pool's way bit (11) and
the read-modify-write unit's check state (106) moved up by one. The checks that had been proved
equivalent are the same, and one more control mutant (110, the scrubber's deferral flag) was proved
equivalent and replaced.

New cases
---------

Each case was first run against the survivor it answers and seen to fail there, either with the
mutant applied by hand to a copy of the RTL or with it selected in the mutated netlist of
mutants-1. With no mutant every run passes, in the simulator of the sign-off command's bench check
and four-state in the simulator, except as noted under Not checked.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Number in mutants-1, mutants-2
   * - every run
     - ``hwr_last`` and ``hwr_strb`` are 0 in every cycle without ``hwr_valid``, once the core
       reset has acted
     - 23, 23
   * - ecc
     - A wildcard double-bit error in way 0 while the consume port still names way 0 from the last
       consume
     - 4, 4
   * - ecc
     - A double-bit error in way 3 of a bank 2 set whose way 1 was consumed, which the scrubber
       must return without any lookup
     - 107, 106
   * - ecc
     - A single-bit error in key bit 14 of way 4 of a bank 3 set, looked up while postings to the
       bank's other sets keep its read-modify-write unit busy
     - 16, 16
   * - ecc
     - Two single-bit errors in one bank 0 entry, with a lookup of another key of the same
       signature between them, while postings keep the scrubber away
     - 98, 98
   * - ordering
     - Eight headers back to back each leave a bank posting in the pool behind an older wildcard,
       and later headers find every one after the drain
     - 10, 11
   * - ordering
     - A wildcard posting written into a set whose other way holds an older posting, while a
       posting of another set waits behind it
     - 109, 108
   * - ordering
     - Headers rotate over three bank 3 sets so that every lookup reads tag SRAM 0, and later
       headers find the postings still in the pending-insert queue
     - 14, 14
   * - overflow
     - Set 7 of bank 3 filled, its ninth posting returned, emptied, and the same again
     - 5, 5
   * - overflow
     - Returned postings behind stopped completions fill the delivery partition's verdict queue
       and the top's return queue, and still leave in posting order
     - 110, 109
   * - burst
     - Headers rotate over three empty wildcard sets while wildcard postings to other sets arrive
       every fourth cycle (``RATE wildcard_three_set_post_permille`` 250, at least 245 required,
       13 with the mutant)
     - 100, 100
   * - burst
     - Headers read the wildcard SRAM in every cycle while twelve wildcard postings wait in the
       pending-insert queue, and are matched afterwards
     - none

The twelve runs took 19.6 s together in the bench check (``rtl_simulation_s``, 15.9 s before),
against the command's 40 s.

Remaining survivors
-------------------

.. list-table::
   :header-rows: 1

   * - Number
     - Draw
     - Place
     - Change
     - Reason
   * - 9
     - all
     - ``rtl/tme_top_returns.sv:252``
     - u_returns.claims[1] inverted in 'claims + 4'd1'
     - Not observable. The 4-bit sum claims + 1 differs from the mutant's only for claims of 13
       or 15, where it wraps. Claims is the return queue's count (at most 4) plus six one-bit
       terms, so it never exceeds 10. The proof from a start of zeros does not bound the queue's
       3-bit count, so the mutant is not proved equivalent.
   * - 25
     - all
     - ``rtl/tme_top_ingress.sv:86``
     - u_ingress.now_seq[45] stuck at 1
     - Not observable in a simulation. The stamped sequence numbers and the reference of the
       age compares come from the same register, so every difference modulo 2^46 is unchanged
       until the counter passes 2^45 postings, about 39 hours at one posting every fourth cycle.
   * - 96
     - control
     - ``rtl/tme_wildcard_queue.sv:204``
     - bit 1 of the free pointer's next value inverted
     - Open. The pointer then moves between two slots in every cycle and frees finished slots
       out of order, but every free still returns one credit. A fault needs the tail to reach a
       slot that the pointer has skipped, and no case tried reached it.
   * - 104
     - control
     - ``rtl/tme_wildcard_queue.sv:194``
     - push_valid stuck at 1 as the condition of the slot data writes
     - Open. The slot at the tail is written in every cycle, which changes nothing while that
       slot is free. It is occupied only when the queue holds 8 entries, which the admission's
       reserve of three credits leaves for its worst case, and the case with lookups holding off
       every wildcard insert did not reach it.

Not checked
-----------

The four-state runs of reset_apb and reset_both fail in the simulator: ``apb_pready`` is still 1
one picosecond after ``presetn`` falls, in every reset pulse. They fail the same way with the
testbench and RTL of commit 5357aa4, so the new cases do not cause it, and it is not yet
diagnosed. The other ten runs pass four-state.
