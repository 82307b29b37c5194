mutants-6: a return queue entry that keeps its status
====================================================

The top's return queue (``rtl/tme_top_returns.sv``) holds four entries that move towards entry 0
on every pop. A one-line fault outside the sign-off draws, the shift of the status field taken
out of entries 0 to 2 (line 233, ``status <= fifo_status[k+1];`` left empty), makes an entry that
moves up keep the status it held. Every other field moves, so a return leaves the completion port
with its own cookie and sequence number and the status of an earlier return. This shows only when
the queue pops with two or more entries whose statuses differ. rtl/ is unchanged.

No run of the top bench made such a pop before 8f817d5. The queue pops in every cycle without a
header verdict while three verdict credits are left, so it holds a second entry only while the
credits are used up or verdicts take the cycles. A monitor bound to the queue (a scratch file, not
committed) counted the pops with two or more entries in the twelve runs of bd4595f's bench in the
four-state simulator: 227 in the random run, 147 in the burst run, 5, 3, 2 and 1 in the reset_both,
overflow, ecc and resets runs, and none in the other six, every one between entries of status 3.
The ecc run's case that stops completions during a flush reopens the port at full rate after 300
cycles, when the queue holds three returns and empties in three cycles, and the flush's status 5
return came 58th of 72 (seed 1), well after that.

The case
--------

8f817d5 adds ``ecc_flush_queued`` to the ecc run, after the case of a bank error found by the
scrubber. A bank set is filled with its 8 postings and 4 to 12 postings are stored in other sets.
One more posting to the full set is returned and sets the overflow state. With the completion port
stopped, 48 postings on other keys follow, each returned at admission with status 3. They use up
the verdict credits and fill the return queue, and 7 of them still wait at the posting port after
400 cycles on each of the nine seeds run. An uncorrectable error is injected into a random way of
the full set, the scrubber finds it, and the port then takes a transfer in about one cycle of 50
until every return is sent. The flush then returns the set's postings, one with status 5 and
sequence number 0 and the rest with status 3, while the slow port keeps two or more entries in the
queue (on seed 1 the monitor saw one pop from status 3 to status 5 and one from 5 to 3). The
scoreboard checks each return's status, cookie and sequence number, and ``check_flush`` the count
of status 5 returns. The case ends with an OVF_CLEAR, a new posting of the set's key and a header
that must take it.

.. list-table:: Results
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - With the fault (scratch copy of rtl/)
     - Without it (8f817d5)
   * - ecc run, four-state simulator, seeds 1 to 9
     - ``BENCH FAIL`` on every seed. Seed 1: ``ERROR cycle 18347: return of cookie e4731f42 with
       sequence number 0 not expected (the posting has sequence number 481)``, the status 5
       return arriving with status 3
     - ``BENCH PASS`` on every seed, 73,834 cycles on seed 1 (69,834 on bd4595f)
   * - Sign-off command's bench check (``--only bench``, its own simulator)
     - 15 of 16 items on 8f817d5 and on 7bab5f4, ``fail run/test=ecc: BENCH FAIL`` (``ERROR cycle
       18158``, same message)
     - 16 of 16 items, the runs 74 s in all (87 s on 7bab5f4)
   * - Monitor, ecc run seed 1
     - not run
     - 31 pops with two or more entries, two of them between statuses 3 and 5
   * - All twelve runs of the top's design file (``make simulate-bench``)
     - not run
     - every run passes

The same fault on the shifts of the unit and set fields (lines 234 and 235), tried by hand in the
same way, also passed all twelve runs of bd4595f's bench in the four-state simulator. On 7bab5f4
each fails the ecc run and passes the other eleven, in the four-state simulator and in a scratch
build of the sign-off command's simulator, as the status fault does there. The fault on the cookie
or the sequence number field (lines 232 and 236) fails the burst, ecc, overflow, random, reset_both
and resets runs (four-state, 7bab5f4).

The sign-off check with the fault ran in a clone with line 233 edited, and the four-state runs in
the working checkout with an edited copy of the file put in place of the RTL file on the
simulator's command line. Both edits stayed outside the repository.

The case checks that postings still wait at the port after 400 cycles, which shows the credits
used up, but not by itself that the queue pops between entries of two statuses. That rests on the
slow port and on the monitor's count on seed 1; the other seeds were judged by their verdicts
alone.

A survivor after the new case
-----------------------------

The new case moves the ecc run's random draw for every case after it. On 8f817d5 the top's
default draw (``signoff run signoff/tme_top.toml --only bench,mutants``) caught 28 of 30 and 19 of
20 in control logic. Control mutant 95, ``rtl/tme_bank_rmw.sv:727`` in bank 2 (``push_k`` inverted
in the clock enable of write-back place 0), survived, where the ecc run's write-back case
(9a00f3c) had caught it on 0a2babe. With the mutant, place 0 loads the lookup pipeline's stage-3
set and word in every cycle but the one it should, and that field follows every header, also one
for another bank. The case injects a single-bit error into five entries of a bank, lets lookups
find them while postings keep the bank's read-modify-write unit busy, and then injects a second
bit into the same entries, which makes a double error wherever a write-back went astray. Its other
headers went to other banks but to any set.

A scratch build of the bench in the sign-off command's simulator, with the mutant applied by hand
to bank 2 and a monitor on the write-back places (not committed), showed why. In the first round
place 0 was written back to its own set 53, because the header just ahead of the write-back had
set 53 as well; in the second round it went to set 22 instead of set 12, whose posting had
already been matched. The chance of such a header is about one in 64, and seeds 2 to 6 caught
the mutant without any change. 7bab5f4 keeps the other headers off the five sets.

.. list-table:: Results for mutant 95
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - With the mutant (applied by hand)
     - Without it (7bab5f4)
   * - ecc run, sign-off command's simulator (scratch build), ``+seed=1`` to ``6``
     - ``BENCH FAIL`` on every seed. Seed 1: ``ERROR cycle 63668: unexpected notification with
       no such header outstanding (3 outstanding)``. On 8f817d5 seed 1 passed
     - ``BENCH PASS`` on every seed
   * - ecc run, four-state simulator, seeds 1 to 3
     - ``BENCH FAIL`` on every seed (seed 1: ``ERROR cycle 67548``, same message)
     - ``BENCH PASS`` (all twelve runs, ``make simulate-bench``)
   * - Default draw, ``--only bench,mutants``
     - 28 of 30 and 19 of 20 on 8f817d5
     - 28 of 30 and 20 of 20; mutant 95 caught by the ecc run. The survivors are
       ``rtl/tme_top_select.sv:450`` and ``rtl/tme_top_returns.sv:334`` (runs/mutants-5.rst)

The second draw (``--seed 2``) was not run on these commits.
