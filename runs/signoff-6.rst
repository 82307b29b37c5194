signoff-6: the top's recorded run, and the release run of release 1.0
=====================================================================

The top's whole run with --record
---------------------------------

``signoff run signoff/tme_top.toml -j 8 --record``, started on commit 6ff7e1b with the layout of
top-route-13 (built from the same RTL and layout scripts as in signoff-5), took 3,757 s. The
commits made while it ran (c1dffd0 to 97dc901) touched only the bank's bench, a new Makefile
target and the wording of three documents, none of them read by the top's run. Every
check that judges the design passed: 29 passed, among them bench 16 of 16, gatesim 24 of 24,
mutants 26 of 30 (86.7%, at least 85) and control 16 of 20 (80%, at least 70), slack in both
modes at every corner (setup +35.9 ps SS, hold +9.3 ps FF, shift setup +4.62 ns SS), power
332.9 mW (TT, workload run; 314.5 mW of it in the SRAMs' Liberty figures), static drop 1.33%
(9.3 mV), LVS, DRC, routing, clocks and levels. It wrote the top's 19 figures to
runs/signoff.csv, ``power_mw`` among them, the one figure that the record check had missed. The
record check itself failed, as it must while the row it stood under was still listed::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row tme_top:record: remove the row
            note: 19 figures were written to runs/signoff.csv, not compared

Commit 609ae66 enters the figures and removes the row, so signoff/pending is empty. Survivors of
the draw are those of signoff-5 (rtl/tme_bank_rmw.sv:731, rtl/tme_top_select.sv:450,
rtl/tme_top_returns.sv:334, rtl/tme_bank_key_compare.sv:46).

Release run of release 1.0
--------------------------

A clone of commit 609ae66 with an empty build folder ran ``make signoff SIGNOFF_ARGS=--release``:
every level rebuilt to GDS, the hand-off views, the sign-off command with the release bars on the
two partitions side by side at six jobs and then on the top at eight, then the project's steps.
It took 6,790 s (1 h 53 min) and ended with exit 0. The layouts came out identical in their
figures to bank-route-8, delivery-route-7 and top-route-13 (top: flow setup +2.6 ps slow, hold
+10.1 ps fast, 67,669 cells). The tag ``v1.0`` names commit 609ae66.

The verdict lines, each from a run with the release bars (``release`` is true in each
report.json)::

    SIGNOFF PASS tme_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    sign-off of tme_bank exit 0 in 1858 s
    SIGNOFF PASS tme_delivery: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    sign-off of tme_delivery exit 0 in 1166 s
    SIGNOFF PASS tme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    sign-off of tme_top exit 0 in 3960 s
    step views passed
    step project-checks passed
    step project-check-cases passed
    step flat-timing passed
    step check-clock-targets passed
    step check-clock-target-cases passed

The checks that passed at the top: lock, size, structure, design, bench, equiv, coverage,
crossings, grid, gatesim, placement, rtl, power, electrical, parasitics, slack, corners, lvs, ir,
mutants, macros, routing, exceptions, clocks, constrained, sdc, drc, levels, goals and record.
Not applicable: frozen (the configuration freezes nothing), antenna (the kit has no antenna
rules), rebuilt (no view is listed) and faults (no planted fault is listed).

.. list-table:: Figures of the release run, against the README
   :header-rows: 1
   :widths: 30 24 24 22

   * - Figure
     - ``tme_bank``
     - ``tme_delivery``
     - ``tme_top``
   * - Setup, func, SS / shift, SS
     - +40.5 ps / +6.66 ns
     - +18.0 ps / +6.66 ns
     - +35.9 ps / +4.62 ns
   * - Hold, worst corner (FF)
     - +9.9 ps
     - +11.4 ps
     - +9.3 ps
   * - Clock latency / skew (sign-off command)
     - 325.0 / 25.3 ps
     - 308.7 / 22.8 ps
     - 486.2 / 38.1 ps
   * - Mutants, all / control (own bench)
     - 93.3% (28 of 30) / 95%
     - 93.3% (28 of 30) / 100%
     - 86.7% (26 of 30) / 80%
   * - Line / branch coverage
     - 99.4% / 98.8%
     - 100% / 99.5%
     - 99.5% / 98.5%
   * - Static drop (worst rail)
     - 0.20%
     - 0.15%
     - 1.33% (``VSS``; ``VDD`` 1.13%)
   * - Power, workload run at TT
     - 60.9 mW (43.8 mW SRAMs)
     - 54.3 mW (29.2 mW SRAMs)
     - 332.9 mW (314.5 mW SRAMs)
   * - Cells at synthesis / placed
     - 42,439 / 50,887
     - 30,514 / 38,994
     - 48,421 / 67,669
   * - Utilization
     - 54.7%
     - 55.0%
     - 83.2% (the sign-off command's figure for the top)
   * - Die
     - 192.24 x 173.88 um
     - 148.608 x 167.94 um
     - 556.848 x 371.52 um, 206,880 um2

Project steps in the same run: scan shift through every chain of every level (75,456 flops at
the top, all scan flops of the netlists), the four-state checks, hold cells (1.35%, 2.98%, 1.12%
of the cell area for hold repair's own buffers), flat timing (setup +6.3 ps slow and +212.7 ps
fast, hold +26.9 ps slow and +10.1 ps fast; partition boundaries at least +147.0 ps slow and
+54.5 ps fast, into ``u_delivery``), tap spread 5.1 ps slow and 2.8 ps fast, insertion 581.5 ps
slow and 361.0 ps fast, skew 77.2 ps slow and 48.3 ps fast (148.4 and 91.2 ps with the 5% derates
from earliest early to latest late arrival), and each check's cases, every one caught.

Every figure of this table equals the README's and runs/signoff.csv's, and the record check of
each level passed (19, 19 and 21 items). The README's top cell count at synthesis read 48,429, the
synthesis report's count with the top's five partition instances and three SRAMs, where the
sign-off command counts 48,421 cells; the README now gives the command's figure.

Survivors of the release run's draws:

- ``tme_bank``: rtl/tme_bank_key_compare.sv:57 (one bit of the many-bits test of a byte) and
  rtl/tme_bank_rmw.sv:664 (the flush walk's reset term); control: rtl/tme_bank_rmw.sv:731.
- ``tme_delivery``: rtl/tme_clock_gate.sv:8 (the clock of one notify queue entry's gate
  inverted) and rtl/tme_delivery_queue.sv:159 (the read pointer's clamp at the queue's depth).
- ``tme_top``: those of the recorded run above.

The top's mutants with a second seed
------------------------------------

``signoff run signoff/tme_top.toml -j 6 --only bench,mutants --seed 2`` on the release's bench
(commit 609ae66, 1,001 s) caught 23 of 30 (76.7%, at least 85) and 15 of 20 in the control draw
(at least 70): **the top's catch rate rests on the draw**, and fails the bar with the second seed.
Survivors: rtl/tme_bank_queue.sv:192 (a pending-insert slot's signature bit), tme_top_flush.sv:156
(the check queue's load of one entry), tme_bank_lookup.sv:444 (a bit of a buffered word),
tme_wildcard.sv:871 (the wildcard buffer's dirty flag on write-back), tme_secded_dec.sv:53 (one
syndrome compare of one corrector), tme_bank_key_compare.sv:59 (the one-bit-difference test),
tme_bank_table.sv:218 (one age-order bit); control: tme_bank_lookup.sv:560, tme_bank_rmw.sv:719,
tme_wildcard_queue.sv:113, tme_top_status.sv:147, tme_top_select.sv:319.

The top bench then gained cases for these (commits 831b5f2, c7f5126, b2aae2c, merged 3b55706,
after the release): the age order of every bank set with each way the oldest in turn, single-bit
errors at shuffled codeword bits in a full set of every bank, two to four postings waiting in the
count check behind an unexpected header, CNT_ECC_CORR held to one to three corrections over the
key-bit and write-back cases, and a floor on the workload run's rates (995 matches, 995 flits and
245 postings per 1000 cycles). Each was seen to fail on a hand-made bad copy of the RTL, except one
case of the count check (its fourth entry never loaded), which the bench does not catch. With
them, ``--only bench,mutants -j 4``: seed 2 caught 24 of 30 (80%, still under 85) and 16 of 20;
the default seed 26 of 30 and 16 of 20, as before. The age-order bit and the PREPARE arm of
tme_bank_rmw.sv:719 are now caught. ``signoff run signoff/tme_top.toml -j 8 --only
bench,coverage,gatesim`` on 3b55706 with top-route-13 (364 s): bench 16 of 16 (33.5 s of RTL
simulation for the twelve runs, under the 40 s limit), coverage 99.5% of lines and 98.4% of
branches, gatesim 24 of 24. These cases are not in release 1.0.

What was read of the remaining second-draw survivors, none proved by a tool:

- tme_top_flush.sv:156: a probe in a scratch copy never saw more than three entries in the check
  queue, with postings every other cycle behind headers every cycle, so its fourth entry may be
  unreachable.
- tme_bank_lookup.sv:444: the bit is bit 22 of a sequence number, which takes over four million
  postings to set.
- tme_wildcard.sv:871: it changes only which buffer entry is replaced, so only the timing.
- tme_secded_dec.sv:53: it breaks one data bit of one corrector; the bench injects 32 distinct
  bits a seed, and all 120 bits of both halves in four banks would cost about 19,000 cycles, over
  the bench's time limit.
- tme_bank_key_compare.sv:59: keys one to three bits off a stored key never map to its set, so it
  needs a key four bits off with a stored single-bit error whose check column covers three of
  them, a case that rests on the check matrix, which the specification does not give.
- tme_bank_queue.sv:192: it needs a lookup in the cycle its slot retires, with the slot taken
  again; headers at random delays behind a full pending-insert queue did not catch a copy.
- Control: tme_top_status.sv:147 is bit 14 of a length-error count that no register shows in
  full within the bench's time; tme_top_select.sv:319 and tme_bank_lookup.sv:560 were not caught
  by the cases tried; tme_wildcard_queue.sv:113 was not analysed.

A weakness found by the new cases: in the key-bit and write-back cases, three single-bit errors in
stored entries counted two in CNT_ECC_CORR; an error that the lookup of its own posting corrects
is not counted when the posting is consumed before the write-back. The specification does not say
whether it counts, and the bench accepts one to three.

The partitions' survivors after the release
-------------------------------------------

The bank's design bench gained cases for the release draw's survivors (commits e28c0e6 and
3eca434, merged 6204e59, after the release): a fifth reset round, in which a single-edge reset
meets a flush whose walk has ended while its last return waits (doc/bank.rst: ``rst_n`` low at a
rising edge clears every table; the chip's reset is at least 200 ns long, so this case is
shorter than the chip ever drives); double-bit injections that meet lookups of the same tag
memory and waiting inserts; and every adjacent pair of key bits in every byte inverted alone, with
each check bit and with each pair of check bits (2,331 injections, each lookup of the entry's key
must miss). Each new check was seen to fail on a hand-made bad copy of the RTL. The delivery
bench is unchanged.

The sign-off command refuses ``--release`` together with ``--only``, so these runs used
``--only bench,coverage,mutants -j 4`` on scratch copies of each configuration without its
``[[extra_bench]]`` (so that only the design bench counts, as at a release), judged against the
release bars of 85% and 70%; the copies are not in the repository:

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Run
     - All
     - Control
     - Survivors
   * - ``tme_bank``, default seed
     - 29 of 30 (1 equivalent)
     - 20 of 20
     - rtl/tme_bank_key_compare.sv:57 (the many-bits test of one byte in the comparator of way
       5; shows only with two given check bits also inverted, and a sweep over every way overran
       the bench's watchdog)
   * - ``tme_bank``, ``--seed 2``
     - 28 of 30
     - 17 of 20
     - tme_bank_key_compare.sv:46, tme_bank_rmw.sv:384, tme_bank_rmw.sv:540, tme_bank.sv:523,
       tme_bank_lookup.sv:675 (new to this draw, not worked on)
   * - ``tme_delivery``, default seed
     - 29 of 30 (1 equivalent)
     - 20 of 20
     - rtl/tme_clock_gate.sv:8 (entry 23's gate clock inverted)
   * - ``tme_delivery``, ``--seed 2``
     - 30 of 30 (2 equivalent)
     - 20 of 20
     - none

Bank coverage 99.4% of lines and 98.8% of branches, delivery 100% and 99.5%; ``--only bench`` of
the bank passed 13 of 13 with 23.7 s of RTL simulation. The bank's mutants at rtl/tme_bank_rmw.sv:664
(the flush walk's reset term) and :731 (control) are now caught.

What was read of the delivery survivors, not proved by a tool: the inverted gate clock loads
entry 23 half a cycle early, which shows only if the entry is written and read in one cycle; that
needs 33 verdicts outstanding against 32 credits, and a probe in a scratch copy saw no such cycle
in any run. The read pointer's clamp at tme_delivery_queue.sv:159 never acts, since the pointer
wraps at 30; this run's proof found it equivalent, the release run's left it undecided.
