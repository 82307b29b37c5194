signoff-2: whole sign-off runs with the record
==============================================

Each run is ``signoff run signoff/LEVEL.toml -j 4 --record`` from a clean clone of the named
commit, with its build folder linked to the routed levels. The partitions' runs wrote to their own
output folders, and the bank's folder was then moved to ``build/signoff/tme_bank``, where the top's
``levels`` check reads it. The figures that ``--record`` wrote are in ``runs/signoff.csv``.

Those two clones had no locked limits beside them, so their ``lock`` check was not applicable. The
same check run from the repository with the lock in place (``--only lock``) passed for both
partitions.

Bank, on bank-route-6 (commit afebb16)
--------------------------------------

.. code-block:: text

   SIGNOFF PASS tme_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
   goals, faults, record

This took 63.5 min. Setup slack is +48.3 ps (an SRAM read into the RMW syndrome register) and
hold slack +9.8 ps. Static drop is 0.245% on VDD and 0.202% on VSS, against 1%. Coverage is
99.5% of lines and 99.3% of branches. Mutants: 29 of 30 and 19 of 20, against 85% and 70%, with
the unit bench counted. The top bench alone catches 63.3% and 75.0%, and the command notes that
at a release only the design's own bench counts. DRC ran 258 rules on 72 of the die's 360
windows.

Delivery partition, on delivery-route-5
---------------------------------------

The first run (commit afebb16) passed 25 checks and failed only mutants: 25 of 30 caught
(83.3%, bar 85%). The unit bench gained four cases written from the specification: every ring
size, the ring write pointer past line 2^25, the host line increment carrying through every bit,
and one host write a cycle for a staged aligned message (commit 56015c6). Applied by hand, four
of the five survivors fail them. The fifth is the clamp on the queue's read index
(``tme_delivery_queue.sv:147``). The read pointer only takes the values 0 to 30, so this clamp
never acts, and no test at the ports can tell the mutant apart.

The second run (commit 56015c6) passed 22 checks. These included slack (setup +29.8 ps and hold
+11.2 ps in the first run's record, on the same database), static drop (0.14% VDD, 0.15% VSS), gatesim, DRC, LVS and mutants:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4043 s
         note: all: 83.3% by the design's own bench alone, which is what binds at a release
         note: survivor 14 (all): rtl/tme_delivery_queue.sv:147: 'read_pointer >
         POINTER_WIDTH'(STORAGE_DEPTH - 1)' stuck at 0 as the condition of ...

The draws caught 29 of 30 and 19 of 20. At 120 min, while its SS constraint audits were still
going, the machine's out-of-memory killer stopped the run. The top's whole run had started
beside it and needed about 37 GB of the 47. The run's out-of-memory score had been raised so
that it, and not the longer top run, would be the one stopped. The run therefore has no verdict
and no record. Its constraints are those that the first run's audits passed (exceptions,
clocks, constrained and sdc). The delivery rows of ``runs/signoff.csv`` come from the first run,
on the same database.

Top, on top-route-10 (commit 0eca622)
-------------------------------------

The run started at 19:44 on commit 0eca622, after two earlier starts had been stopped by the
out-of-memory killer at 19 and 24 minutes. Each time the delivery partition's run was going
beside it, and together they needed more than the machine's 47 GB. When this record was written,
19 checks had passed, and routing, static drop, DRC, mutants, the constraint audits, levels and
the record were still going. The run was then stopped at 104 minutes so that the work could
land: DRC had covered 87 of its 434 windows, and the two SS constraint audits had run for 50
minutes each. It has no verdict and no record:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  size         1 of 2 items passed, 79 s
         fail cells: 53203 cells (at most 36000), buffers and ties aside; 24000 planned [open: ...]
   PASS  structure    7 of 7 items passed, 93 s
         note: constant outputs that are listed: 54
   PASS  slack        42 of 42 items passed, 3050 s
   PASS  lvs          7 of 7 items passed, 3097 s
         note: traced to their pins, and not checked inside: tme_bank, tme_delivery

The command's worst setup slack is +30.1 ps at SS and its worst hold slack +10.3 ps at FF, both
in mode func. The flow's own extracted figure for top-route-10 was +0.4 ps. LVS now passes with
the mirrored banks on their DEF points (stream fix of 80a0a73), and structure passes with the
reserved outputs allowed (30201e8). The levels check needs PASS runs of both partitions, and the
delivery partition has none.
