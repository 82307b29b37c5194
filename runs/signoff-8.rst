signoff-8: the release run of release 1.2
=========================================

A clone of commit 59d74ff with an empty build folder (a link to a new folder under /var/cache)
ran ``make views``, which laid out every level from RTL (bank-route-9, delivery-route-8,
top-route-14) and wrote the hand-off views in 1,742 s. The clone was then brought forward to
the record commits 8c8bb67 and 67b019a, which change runs/signoff.csv alone, and ran ``make
signoff SIGNOFF_ARGS=--release``, which found every view up to date and ran the sign-off command
with the release bars on the two partitions side by side at six jobs, then on the top at eight,
and then the project's steps. The sign-off command passed both partitions and failed the top on its record check alone. The final DEFs
of all three levels are byte for byte those of the working build in which the records were made
(their GDS files differ only in the stream's date).

The records were made first, since the sign-off command refuses --record together with
--release: each level's run with ``--record --only
bench,size,placement,routing,power,slack,constrained,exceptions`` on a clean build of 59d74ff.
An earlier attempt, ``make signoff SIGNOFF_ARGS="--release --record"`` from a clean checkout of
303d63a, stopped at each level's sign-off with that refusal; its project steps (views,
project-checks, project-check-cases, flat-timing, flat-timing-cases, check-clock-targets,
check-clock-target-cases) all passed on the same layouts.

The verdict lines, each from a run with the release bars (``release`` is true in each
report.json)::

    SIGNOFF PASS tme_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    sign-off of tme_bank exit 0 in 3736 s
    SIGNOFF PASS tme_delivery: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    sign-off of tme_delivery exit 0 in 2511 s
    SIGNOFF FAIL tme_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
    sign-off of tme_top FAILED in 6459 s

The top's one failure::

    FAIL  record       20 of 21 items passed, 0 s
            fail power_mw: 336.42, recorded as 36.999 (within 0.74)

The top's record run had been made in another clone, where the partitions' own runs were not to
be found, and the sign-off command counts each partition's power from the partition's own run, so
that run wrote the top's power without the partitions' 299 mW. Every other figure of the top
matched its record. The power was recorded again with ``--record --only power`` in the release
run's clone, beside the partitions' release runs (power_mw 336.42, committed with this record).
The top's run with the release bars on that record passed (runs/signoff-9.rst).

The project steps ran after the sign-off command in the same make run; every one passed: views, project-checks, project-check-cases, flat-timing,
flat-timing-cases, check-clock-targets and check-clock-target-cases, and the make run took
10,924 s in all. The
same steps had passed on the same layouts in the first attempt (above).

The lock check ran in this clone, which has the locked limits beside it, and passed at every
level. Antenna is not applicable (the kit has no antenna rules), rebuilt lists no view, faults
lists no planted fault, frozen and goals have nothing to judge in a new layout, and the
partitions' levels check is the top's. 

.. list-table:: Figures of the release run
   :header-rows: 1
   :widths: 30 24 24 22

   * - Figure
     - ``tme_bank``
     - ``tme_delivery``
     - ``tme_top``
   * - Setup, func, SS / shift, SS
     - +33.8 ps / +5.64 ns
     - +18.0 ps / +5.87 ns
     - +32.5 ps / +2.93 ns
   * - Hold, worst corner (FF)
     - +9.9 ps
     - +11.4 ps
     - +9.7 ps
   * - Clock latency / skew (sign-off command)
     - 321.5 / 30.3 ps
     - 308.7 / 22.8 ps
     - 504.1 / 32.5 ps
   * - Power, workload at TT / static drop
     - 61.3 mW / 0.18%
     - 54.3 mW / 0.15%
     - 336.4 mW (315.9 mW partitions and SRAMs) / 1.35%
   * - Mutants, all / control (own bench)
     - 96.7% (29 of 30) / 95%
     - 93.3% (28 of 30) / 100%
     - 90.0% (27 of 30) / 85% (17 of 20)
   * - Gate-level simulation
     - 24 of 24
     - 24 of 24
     - 24 of 24

The shift mode's setup is lower than release 1.1's (+6.66 ns in both partitions, +4.62 ns at the
top), since the shift constraints now leave scan_en free and time it, with every register behind
a clock gate and the top's scan outputs. The survivors of the mutant draws:

- tme_bank: ``rtl/tme_bank_key_compare.sv:57`` (one comparator of way 5, as in release 1.0) and,
  in control, ``rtl/tme_bank_rmw.sv:270``, the update of ``last_insert``, the new turn order of
  waiting inserts, which no case tells apart.
- tme_delivery: ``rtl/tme_clock_gate.sv:8`` (argued unreachable in release 1.0, not proved) and
  ``rtl/tme_delivery_queue.sv:159``.
- tme_top: ``rtl/tme_top_select.sv:450`` (a sequence bit of pool slot 6),
  ``rtl/tme_top_returns.sv:334`` (the claim count's bit 1), ``rtl/tme_bank_key_compare.sv:46`` (a
  column constant) and, in control, ``rtl/tme_bank_lookup.sv:317``, ``rtl/tme_bank_rmw.sv:727`` and
  ``rtl/tme_wildcard_queue.sv:224`` (the free pointer's bit 1).

