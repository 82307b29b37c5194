signoff-7: the release run of release 1.1
=========================================

A clone of commit 31aa62d with an empty build folder (a link to a new folder under /var/cache) ran
``make signoff SIGNOFF_ARGS=--release``: it rebuilt release 1.0 at every level, applied both ECOs
of release 1.1 (``make eco-release``: the bank's functional ECO, and the top's timing ECO routed
with every other net held), wrote the hand-off views, ran the sign-off command with the release
bars and the configurations of release 1.1 on the two partitions side by side at six jobs and
then on the top at eight, and then the project's steps. It took 6,292 s (1 h 45 min) and ended
with exit 0. The final layouts of both ECO levels came out byte for byte the same as those of the
build in which the whole runs with ``--record`` were made (runs/eco-1.rst), and the top's differs
from the rebuilt release 1.0 top in the 4 nets of the timing ECO alone.

The verdict lines, each from a run with the release bars (``release`` is true in each
report.json)::

    SIGNOFF PASS tme_bank_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    sign-off of tme_bank_eco1 exit 0 in 1691 s
    SIGNOFF PASS tme_delivery: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    sign-off of tme_delivery exit 0 in 1170 s
    SIGNOFF PASS tme_top_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
    sign-off of tme_top_eco1 exit 0 in 3317 s
    step views passed
    step project-checks passed
    step project-check-cases passed
    step flat-timing passed
    step flat-timing-cases passed
    step check-clock-targets passed
    step check-clock-target-cases passed

The lock check is not applicable in the clone, which has no copy of the locked limits beside it;
in the working checkout ``signoff lock`` gives LOCK PASS (0 of 3 locked files missing or changed),
and the whole runs of runs/eco-1.rst passed the lock check. Antenna is not applicable (the kit
has no antenna rules), rebuilt lists no view, faults lists no planted fault, and the partitions'
levels check is the top's. The record check passed at every level.

.. list-table:: Figures of the release run
   :header-rows: 1
   :widths: 30 24 24 22

   * - Figure
     - ``tme_bank_eco1``
     - ``tme_delivery``
     - ``tme_top_eco1``
   * - Setup, func, SS / shift, SS
     - +41.6 ps / +6.66 ns
     - +18.0 ps / +6.66 ns
     - +44.4 ps / +4.62 ns
   * - Hold, worst corner (FF)
     - +9.9 ps
     - +11.4 ps
     - +9.1 ps
   * - Clock latency / skew (sign-off command)
     - 325.3 / 32.3 ps
     - 308.7 / 22.8 ps
     - 486.2 / 38.1 ps
   * - Mutants, all / control (own bench)
     - 100% (30 of 30) / 100%
     - 96.7% (29 of 30) / 100%
     - 90.0% (27 of 30) / 90%
   * - Line / branch coverage
     - 99.4% / 98.8%
     - 100% / 99.5%
     - 99.5% / 98.4%
   * - Static drop (worst rail)
     - 0.21%
     - 0.15%
     - 1.33%
   * - Power, workload run at TT
     - 61.1 mW (43.8 mW SRAMs)
     - 54.3 mW (29.2 mW SRAMs)
     - 333.5 mW (315.0 mW SRAMs)
   * - Cells at synthesis / placed
     - 42,886 (the ECO's netlist) / 51,342
     - 30,514 / 38,994
     - 48,421 / 67,669
   * - Utilization
     - 54.9%
     - 55.0%
     - 83.2% (the sign-off command's figure for the top)
   * - [frozen]: added, removed, resized, moved, nets rerouted
     - 553, 98, 0, 0, 1,921
     - not frozen
     - 0, 0, 3, 2, 4

Project steps in the same run: scan shift through every chain of every level (11,926 flops in the
bank, 11,973 in the delivery partition, 75,456 at the top, all scan flops of the netlists; the
ECO's 20 registers a bank are on no chain), the four-state checks on the patched RTL, hold cells
(1.56%, 4.37% and 1.59% of the cell area), SLVT (4.33%, 2.73%, 10.02%), channels, latency (11
cycles), every bench run of the patched top bench in the simulator (counts included), flat timing
in both modes (func: setup +7.2 ps slow and +212.6 ps fast, hold +26.9 ps slow and +10.1 ps fast;
partition boundaries at least +12.5 ps setup slow and +43.8 ps hold fast, into ``u_delivery``;
shift: setup +4602.4 and +5051.0 ps, hold as in func), tap spread 5.1 ps slow and 2.8 ps fast,
insertion 581.5 ps slow and 362.9 ps fast, skew 77.2 ps slow and 48.3 ps fast, and each check's
cases, every one caught (the four splice cases among them).

Survivors of the release run's draws:

- ``tme_bank_eco1``: none.
- ``tme_delivery``: rtl/tme_clock_gate.sv:8 (the clock of one notify queue entry's gate
  inverted). signoff-6 also listed rtl/tme_delivery_queue.sv:159 as a survivor; this run's
  mutants.csv gives that mutant as ``equivalent`` (proved by the sign-off command), so it no
  longer counts against the rate, though the delivery RTL and bench are unchanged.
- ``tme_top_eco1``: rtl/tme_top_select.sv:450, tme_top_returns.sv:334 and
  tme_bank_key_compare.sv:46; control: tme_bank_lookup.sv:317 and tme_wildcard_queue.sv:224.

The top's second draw (``--seed 2``) was not part of this run; on the same commit's bench it
caught 25 of 30 (runs/mutants-4.rst), under the bar of 85%.
