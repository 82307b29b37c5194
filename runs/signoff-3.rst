signoff-3: every level rebuilt from an empty build folder, and whole sign-off runs
==================================================================================

Every level was rebuilt from an empty build folder on commit bf3c538: ``make route-tme_bank
views-tme_bank`` at six threads and ``make route-tme_delivery views-tme_delivery`` at four,
side by side, and then ``make route-tme_top`` at eight threads. These are the thread counts of
bank-route-6, delivery-route-5 and top-route-10. The bank and the delivery partition each took
about three minutes from synthesis to their views, and the top about nine. Each level's final
report equals the recorded run's in every figure, so the names bank-route-6, delivery-route-5
and top-route-10 stand for these databases:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup slow / fast (ps)
     - Hold slow / fast (ps)
     - Cell area (um2)
     - Utilization
     - SLVT share
   * - ``tme_bank``
     - +39.1 / +153.4
     - +27.3 / +10.0
     - 8,935.4
     - 54.51%
     - 3.28%
   * - ``tme_delivery``
     - +26.6 / +141.6
     - +30.6 / +11.2
     - 8,391.0
     - 54.81%
     - 2.15%
   * - ``tme_top``
     - +0.4 / +214.6
     - +20.2 / +10.4
     - 10,737.3
     - 84.43% (channels)
     - 11.24%

Flat timing on these databases (``make flat-timing check-clock-targets
check-clock-target-cases``, 42 s) gave the figures of top-route-8.rst again: setup +5.1 ps
slow and +206.8 ps fast, hold +27.0 ps slow and +10.0 ps fast, at least +50.4 ps of hold at
every partition boundary at the fast corner, insertion 522.3 ps, register skew 46.5 ps slow and
33.2 ps fast. Every clock target passed, and the tightened case was caught.

``make project-checks project-check-cases`` passed every check, and each case was caught:

.. code-block:: text

   CHECK chain_cover PASS 10616 flops shifted through, all scan flops of the netlists    (bank)
   CHECK chain_cover PASS 11965 flops shifted through, all scan flops of the netlists    (delivery)
   CHECK chain_cover PASS 68163 flops shifted through, all scan flops of the netlists    (top, 25 chains)
   CHECK xcheck PASS 35 control outputs known in each of 1000 core cycles after both resets
   CHECK hold_cells PASS 1193 cells, 75.1 of 8935.4 um2, 0.84% of the cell area, limit 10%    (bank)
   CHECK hold_cells PASS 2775 cells, 195.8 of 8391.0 um2, 2.33% of the cell area, limit 10%   (delivery)
   CHECK hold_cells PASS 2506 cells, 155.6 of 10737.3 um2, 1.45% of the cell area, limit 10%  (top)
   CHECK slvt_share PASS 1965 of 59847 cells, 3.28%, limit 25%     (bank)
   CHECK slvt_share PASS 1134 of 52737 cells, 2.15%, limit 25%     (delivery)
   CHECK slvt_share PASS 8088 of 71988 cells, 11.24%, limit 25%    (top)
   CHECK channel:u_bank0:u_bank1 PASS 11.688 um across y, limit 12.0 um
   CHECK latency PASS 11 cycles from header accept to the verdict register, limit 12

The hold-cell check counts every delay cell as well as the buffers that hold repair names, so
its shares (0.84%, 2.33%, 1.45%) lie above the flow's own count of hold-repair buffers (0.73%,
1.69%, 1.04%).

The sign-off command ran from the repository itself, so its ``lock`` check compared the locked
limits. Each run had ``--record`` and wrote to the default folder ``build/signoff/LEVEL``, where
the top's ``levels`` check reads the partitions' verdicts. The command's version is 1.6d.

Partitions, side by side
------------------------

The two partition runs started together at 22:15, the bank with five jobs and the delivery
partition with eight, while the top was being routed beside them. The machine's memory in use
peaked at 23.2 GB of 47. ``--record`` wrote the same figures as ``runs/signoff.csv`` already held
for both levels, so that file did not change.

.. code-block:: text

   SIGNOFF PASS tme_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
   faults, record
   SIGNOFF PASS tme_delivery: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
   faults, record

The bank's run took 30 min and the delivery partition's 57 min. Of the delivery partition's run,
the last 41 minutes were the two constraint audits at the SS corner, which run one thread each.

- Bank: setup +48.3 ps, hold +9.8 ps. Coverage 99.5% of lines and 99.3% of branches with the
  unit bench, 98.9% and 98.2% by the top's bench alone. Mutants 29 of 30 and 19 of 20 with the
  unit bench counted; the top's bench alone catches 63.3% and 75.0%, which is what would bind
  at a release. Static drop 0.245% on VDD and 0.202% on VSS; DRC ran on 72 of 360 windows.
- Delivery partition: setup +29.8 ps, hold +11.2 ps. Coverage 100.0% of lines and 99.5% of
  branches. Mutants 29 of 30 and 20 of 20 with the unit bench counted; the top's bench alone
  catches 83.3% and 100.0%. Static drop 0.142% on VDD and 0.146% on VSS. The one survivor of the draw is the clamp on the queue's read index
  (``tme_delivery_queue.sv:147``), which never acts, as signoff-2.rst explains. DRC ran on 57 of
  285 windows.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 932 s
         note: all: 83.3% by the design's own bench alone, which is what binds at a release
         note: survivor 14 (all): rtl/tme_delivery_queue.sv:147: 'read_pointer >
         POINTER_WIDTH'(STORAGE_DEPTH - 1)' stuck at 0 ...
         note: control: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  exceptions   3 of 3 items passed, 3410 s
   PASS  constrained  19 of 19 items passed, 3411 s
   PASS  clocks       10 of 10 items passed, 3411 s
   PASS  sdc          20 of 20 items passed, 3412 s

Top, alone
----------

The top's run started at 23:17, once both partition runs had read PASS, with ten jobs and the
machine to itself. It ended after 71 min (4226 s) with the verdict OPEN: 28 checks passed, and
the only miss is the size of the top's own logic, which ``signoff/pending`` lists. The machine's
memory in use peaked at 47.6 GB of 47 GiB at 11 minutes, while the bench, gate-level simulation
and six timing sessions ran together; the run's own process then held 27 GB. Nothing was
stopped.

.. code-block:: text

   OPEN  size         1 of 2 items passed, 42 s
         fail cells: 53203 cells (at most 36000), buffers and ties aside; 24000 planned [open: ...]
   PASS  slack        42 of 42 items passed, 1037 s
   PASS  mutants      2 of 2 items passed, 1421 s
   PASS  lvs          7 of 7 items passed, 1604 s
         note: traced to their pins, and not checked inside: tme_bank, tme_delivery
   PASS  drc          3 of 3 items passed, 3049 s
         note: the deck ran on 434 of the die's 2166 windows; --seed draws others
         note: 328932 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 3563 s
   PASS  routing      6 of 6 items passed, 4226 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN tme_top (not signed off): 28 passed; open: size; not applicable: frozen,
   antenna, rebuilt, faults, record

Figures of this run (``--record`` wrote the top's rows of ``runs/signoff.csv``):

- Setup slack +30.1 ps (func, SS), hold slack +10.3 ps (func, FF). The shift mode has +4.61 ns
  of setup at SS and the same hold slack. The partitions are timed here by their Liberty views;
  flat timing (above) covers the paths inside them.
- Clock latency 456.4 ps at SS, skew 34.8 ps over the top's own registers, port skew 20.2 ps,
  clock slew 25.3 ps.
- Static drop 1.25% on VDD and 1.47% on VSS, against 2%, both worst at the delivery
  partition's node (281.7, 104.3 um), fed over 130 pin shapes on M9 for each net. The run of the
  drop check alone on top-route-8 had read 1.08% and 1.22% with an earlier version of the
  command.
- Power 368.3 mW on the workload, of which 336.2 mW is the macros' (the partitions count with
  their own runs' 64.93 mW and 59.98 mW each).
- Coverage 99.1% of lines and 98.2% of branches. Mutants 28 of 30 (93.3%) and 18 of 20 (90.0%);
  the survivors are in ``tme_top_returns.sv:252``, ``tme_top_ingress.sv:86`` and
  ``tme_wildcard_queue.sv:194`` and ``:204``.
- 0 router markers; DRC found no marker beyond the rules that stock blocks break.
- All levels together: 302,654 cells.

The two SS constraint audits, which run one thread each, took 37 minutes (func) and 32 minutes
(shift). The DRC windows, up to ten side by side, took about 30 minutes (the first window's
report at 23:41, the last at 00:07). At four jobs (signoff-2.rst) the deck had covered 87 of its
434 windows in 104 minutes.

``make signoff`` from a clean checkout
--------------------------------------

``make signoff`` then ran whole, once, in a fresh clone of commit 92a6e3e with an empty build
folder, from 00:36 to 02:56 (2 h 20 min). It rebuilt every level to GDS with the views in
13 min. The same DEF as top-route-10 came out for the top, and each final report had the same
figures. The command then ran on the two partitions side by side (six jobs each) and on the top
alone (eight jobs). Without ``--record``, each run's ``record`` check compared its figures with
``runs/signoff.csv`` and passed. Every later step passed: views, the project's checks and their
cases, flat timing, and the clock targets and their case. The target exited 0.

.. code-block:: text

   SIGNOFF PASS tme_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   sign-off of tme_bank exit 0 in 1460 s
   SIGNOFF PASS tme_delivery: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   sign-off of tme_delivery exit 0 in 3327 s
   SIGNOFF OPEN tme_top (not signed off): 29 passed; open: size; not applicable: frozen, antenna, rebuilt, faults
   sign-off of tme_top exit 0 in 4007 s
   step views passed
   step project-checks passed
   step project-check-cases passed
   step flat-timing passed
   step check-clock-targets passed
   step check-clock-target-cases passed

At eight jobs the top's run peaked at 45.2 GB in use, against 47.6 GB at ten. Its figures equal
the run above: setup +30.1 ps, hold +10.3 ps, drop 1.25% and 1.47%, and mutants 28 of 30 and
18 of 20.

In this run the delivery partition's draw caught 30 of 30 (86.7% by the top's bench alone). Its
mutant 14, the read-index clamp at ``tme_delivery_queue.sv:147``, was proved equivalent and left
out of the count, and the extra mutant drawn in its place was caught. In the side-by-side run
above, on the same RTL and bench, the same mutant was counted as a survivor. Whether this mutant
counts therefore depends on whether the command's equivalence proof finishes, which varies with
the machine's load.

Before this run, a clean build had synthesized the top before any partition view existed, so
its partitions were timed as bare black boxes. The top's synthesis now waits for the
partitions' routed slow views (commit b556148), and the run above confirms the recorded top.
Each level is also built at the thread count of its recorded runs: six for the bank, four for
the delivery partition and eight for the top. CI, which synthesizes the top without the views and
routes no partition, passed in 1399 s in a clone with an empty HOME.
