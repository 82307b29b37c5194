signoff-5: gate-level runs of the routed top, and a release run from a clean checkout
====================================================================================

The top's gate-level fault
--------------------------

With sign-off 1.6d, every gate-level run of the routed top (top-route-13) still stopped at time 0
(``NBA region did not converge``). A build of the command's own simulation with its debug dump of
active triggers showed one trigger firing in every iteration: the virtual interface member
``tme_tb_if.post_ready``. The simulator wakes every reader of an interface member on each write
to it, changed or not, and the routed netlist drives ``post_ready`` in one process straight from
the reset inputs (``post_ready = rst_n & presetn & ~q``), which the tests also read through the
interface; that process is woken by any interface trigger, so it rewrote ``post_ready`` and woke
itself without end. The synthesized netlist drove the port from a register and did not loop.

The bench was mended (commit 6fdebf5, doc/design_review.rst M12): the tests read copies of the
ten design outputs that they use, in the bench package, written by one combinational process of
the bench. With it, all twelve runs pass on the routed netlist in the command's simulator (hand
build of the command's flattened netlist), and ``signoff run signoff/tme_top.toml --only
bench,gatesim,power,ir`` on top-route-13 passed: bench 16 of 16, gatesim 24 of 24, power
332.9 mW (TT, workload run, 314.5 mW of it in the SRAMs' Liberty figures), static drop 1.13% VDD
and 1.33% VSS against 2%. The rows tme_top:gatesim, power and ir left signoff/pending (c21e311).

Release run from a clean checkout
---------------------------------

A clone of commit c21e311 with an empty build folder ran ``make signoff SIGNOFF_ARGS=--release``
(every level rebuilt to GDS, the hand-off views, the sign-off command with the release bars on the
two partitions side by side at six jobs and then on the top at eight, then the project's checks
and their cases). It took 6,639 s (1 h 51 min). The layouts came out identical in their figures
to bank-route-8, delivery-route-7 and top-route-13 (top: flow setup +2.6 ps slow, hold +10.1 ps
fast, 67,669 cells).

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Level
     - Verdict (``--release``)
     - Figures
   * - ``tme_bank``
     - SIGNOFF PASS, 28 checks, 2,077 s
     - Setup +40.5 ps SS, hold +9.9 ps FF. Mutants 93.3% (28 of 30), control 95%, by its design
       bench. Static drop 0.20%. Power 60.9 mW. Latency 325.0 ps, skew 25.3 ps. Synthesis
       42,439 cells, 50,887 placed.
   * - ``tme_delivery``
     - SIGNOFF PASS, 28 checks, 1,442 s
     - Setup +18.0 ps SS, hold +11.4 ps FF. Mutants 96.7% (29 of 30), control 100%. Static drop
       0.15%. Power 54.3 mW. Latency 308.7 ps, skew 22.8 ps. Synthesis 30,514 cells.
   * - ``tme_top``
     - SIGNOFF FAIL, 28 checks passed, 3,666 s
     - Setup +35.9 ps SS, hold +9.3 ps FF, shift setup +4.62 ns. Gatesim, power (332.9 mW) and
       static drop (1.33%) pass. Latency 486.2 ps, skew 38.1 ps. Die 556.848 x 371.52 um =
       206,880 um2. Failed: mutants (80%, 24 of 30, control 75%) and record (``power_mw`` is not
       yet in runs/signoff.csv, since no earlier recorded run had a power figure for the top).

The top's failures::

    FAIL  mutants      1 of 2 items passed, 2223 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    FAIL  record       19 of 20 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw

The project's steps all passed in the same run: views, project-checks, project-check-cases,
flat-timing (setup +6.3 ps slow, +212.7 ps fast; hold +26.9 ps slow, +10.1 ps fast; every
partition boundary at least +54.5 ps hold fast), check-clock-targets and its case.

The run was not made with ``--record``, so runs/signoff.csv keeps the figures of signoff-4.
The top bench gained cases for its mutant survivors after this run (70bd756, merged a850e18);
their effect is recorded below when measured.

The top's mutants with the new bench cases
------------------------------------------

``signoff run signoff/tme_top.toml --only bench,mutants,gatesim`` on commit a850e18 (the bench
with its output copies and the new cases; top-route-13 for the gate-level runs): bench 16 of 16
(25.6 s for the twelve runs in a run of the same bench without the output copies), gatesim 24 of
24, mutants 26 of 30 (86.7%, at least 85) and control 16 of 20 (80%, at least 70, one more proved
equivalent). The new cases caught the consumed way left available, the queue slot held by any
hold, and a set count that never decrements. The row tme_top:mutants left signoff/pending.

Survivors of this draw, with what was read of each (none proved by the command):

- rtl/tme_top_returns.sv:334, bit 1 of the claim count inverted: the count never exceeds 11
  (queue count up to 4 and seven one-bit terms), and the inversion changes the result only at 13
  or 15, so no input reaches it; this reasoning was not proved by a tool.
- rtl/tme_top_select.sv:450, a pool slot's sequence bit stuck at 1: slot 6 meets a wildcard
  candidate only in a cycle-exact case (a header that takes one pool entry and adds another,
  then a fresh wildcard posting one cycle before the next header), which no case builds yet.
- rtl/tme_bank_key_compare.sv:46 (one key bit of way 4 in bank 3) and rtl/tme_bank_rmw.sv:731
  (an injection right after a correction in bank 3): caught by the bank's own bench; a sweep at
  the top would not fit the bench's time limit.
- Control: tme_bank_lookup.sv:315, tme_bank_rmw.sv:547 and 562, tme_wildcard_queue.sv:224 (the
  free pointer's bit 1 shows only with three finished slots waiting to be freed at once, which the
  top bench never reaches).

Not yet run: a whole release run of the top with this bench, and the top's mutants with a second
seed. A second-seed run on the bench before the output copies stopped at time 0 in its
no-mutant run, where the draw put a mutant switch into the ``post_ready`` logic (the M12 loop).
