signoff-4: whole sign-off runs of the reopened RTL
=================================================

The sign-off command (1.6d) ran whole on each level with the lock compared and ``--record``, from
the repository at commit 9dca40a's RTL and scripts: the bank and the delivery partition side by
side at six jobs, then the top alone at eight. The databases are bank-route-8, delivery-route-7
and top-route-13 (runs/closure-1.rst). The partitions are now judged by their own design benches
(tb/bank/, tb/delivery/), with the unit benches as extra benches.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Level
     - Verdict
     - Figures
   * - ``tme_bank``
     - SIGNOFF PASS, 27 checks
     - Setup +40.5 ps SS, hold +9.9 ps FF. Static drop 0.20%. Mutants 29 of 30 and 20 of 20 (28
       and 19 by the design bench alone, which binds at a release). Coverage 99.4% of lines and
       98.8% of branches by the design bench. Clock latency 325.0 ps, skew 25.3 ps. DRC on 72 of
       360 windows. Power 60.9 mW from the design bench's workload. Synthesis 42,439 cells.
   * - ``tme_delivery``
     - SIGNOFF PASS, 27 checks
     - Setup +18.0 ps SS, hold +11.4 ps FF. Static drop 0.15%. Mutants 29 of 30 and 20 of 20.
       Coverage 100.0% of lines and 99.5% of branches by the design bench. Clock latency 308.7
       ps, skew 22.8 ps. DRC on 51 of 255 windows. Power 54.3 mW. Synthesis 30,514 cells.
   * - ``tme_top``
     - SIGNOFF FAIL, 25 checks passed
     - Setup +35.9 ps SS, hold +9.3 ps FF, shift setup +4.62 ns. Clock latency 486.2 ps, skew
       38.1 ps. DRC on 426 of 2128 windows. Levels passed on both partitions' PASS runs. Goals
       passed (die area 206,880 um2 against 209,130). Failed: gatesim, power, ir, mutants.

The top's failures::

    FAIL  gatesim      12 of 24 items passed, 423 s
            fail final/test=workload: fails from seed1, seed2, seed3, ones: a loop with no delay oscillates (see sim.delay_ps): %Error-DIDNOTCONVERGE: tb/tme_tb.sv:1: NBA region did not converge after '--converge-limit' of 100 tries
    FAIL  mutants      1 of 2 items passed, 2058 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

Every run of the top bench passes on the synthesized netlist and fails on the routed one, from
every start state. The power and static drop checks use the workload run on the routed netlist,
so they failed with it. The same failure shows on top-route-12, whose gated branches had trees
of their own, so the change of tree order is not its cause. A build of the same simulation with a
convergence limit of 5,000 fails the same way, so the evaluation oscillates rather than settling
slowly. The routed database has no net with two drivers, no buffer that drives its own input, no
clock net that reaches a data pin, and every clock gate's clock traces back to a port through
buffers; the simulator reports no circular logic when the warning is enabled. The top-route-10
netlist, without clock gates, passed these runs in signoff-3.

The same sources that the command simulates (its flattened netlist of top-route-13, its cell
models, the partitions' RTL and the bench) were then run by hand in the project's event-driven
four-state simulator: the latency run and the workload run pass (the workload run with
match_permille 1000, flit_permille 1000 and post_permille 250 in 5,924 cycles), and so does the
latency run on the three routed netlists with the project's own cell models. The oscillation is
therefore taken to lie in the command's simulator, in its evaluation of the gated clock tree
behind zero-delay buffers, and the rows of signoff/pending start with 'tool:'. These hand runs
stand in for the command's gate-level check; they are not yet a scripted check.

The top's mutant survivors are the final select's pool sequence bit (stuck at 1), the return
queue's claim count, a set count's decrement and the wildcard queue's free pointer reset, and four
in bank modules (u_rmw, u_table, u_queue, the key compare) that the bank's own bench catches at
its level. They need better top bench cases. The control draw passed with 15 of 20 (75%).

All four misses are rows of signoff/pending since this run, with their figures; the gatesim, power
and ir rows start with 'tool:'. Not run:
``signoff run --release`` at any level, and the top's mutants with a second seed.
