signoff-14: the release run of release 1.6
==========================================

Release 1.6 lays out the top again from the RTL and scripts of 10c08b3 (top-route-23); the
partitions' RTL and scripts are those of releases 1.2 to 1.5. A clone of 9b6ce01 with an empty
build folder (a link to a new folder under /var/cache) built both partitions and their timing
views (``make`` of their GDS files and Liberty views, 185 s). The clone was first made under /var/cache,
away from the locked limits, and the delivery partition's first release run there found no locked
limits to compare (lock not applicable, 27 checks passed); that run was set aside and the bank's,
still going, stopped, the clone was moved beside the locked limits and brought forward to 10c08b3, which
changes no input of the partitions (``make`` rebuilt nothing), and the sign-off command ran with
the release bars on each partition::

    signoff run signoff/tme_bank.toml -j 5 --release
    signoff run signoff/tme_delivery.toml -j 4 --release

While they ran, ``make views`` in the clone laid out the top and wrote the hand-off views (612 s,
top-route-23). Its DEF equals the working build's byte for byte, as do both partitions' DEFs.

The top's record (26146c1) was written by two runs with ``--record`` on top-route-23 in the
working checkout, since the command takes no ``--record`` with ``--release``: ``signoff run
signoff/tme_top.toml --record --only bench,size,placement,routing,slack,constrained -j 6`` (2,899
s) wrote the bench, size, placement, routing and slack figures and the constraint audit's
(timed endpoints 88,442; excepted endpoints, exceptions and max delays unchanged), and ``--record
--only power -j 4`` (its own --out) wrote power_mw (336.232), which the command counts from the
partitions' own runs on the same GDS files (the working build's runs of signoff-13). The top's
release run started in the clone at 10c08b3, and the clone was brought forward to 26146c1,
which changes runs/signoff.csv alone, before the run reached its record check::

    signoff run signoff/tme_top.toml -j 8 --release

The verdict lines, each from a run with the release bars (``release`` is true in each
report.json), with the wall time of each run from its start to its exit::

    SIGNOFF PASS tme_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    (2,262 s)
    SIGNOFF PASS tme_delivery: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    (1,570 s)
    SIGNOFF PASS tme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    (4,096 s)

Excerpt of the top's log::

    PASS  bench        16 of 16 items passed, 178 s
    PASS  slack        42 of 42 items passed, 1022 s
    PASS  gatesim      24 of 24 items passed, 1193 s
    PASS  power        4 of 4 items passed, 1426 s
            note: each tme_bank counts with the 61.28 mW of its own run
            note: each tme_delivery counts with the 54.29 mW of its own run
    PASS  ir           2 of 2 items passed, 2163 s
    PASS  mutants      2 of 2 items passed, 2538 s
            note: survivor 6 (all): rtl/tme_top_select.sv:450: u_select.g_pool[6].seq[5] stuck at 1
            note: survivor 13 (all): rtl/tme_top_returns.sv:334: u_returns.claims[1] inverted
    PASS  constrained  19 of 19 items passed, 2815 s
    PASS  routing      6 of 6 items passed, 3571 s
    PASS  drc          3 of 3 items passed, 4083 s
            note: the deck ran on 426 of the die's 2128 windows; --seed draws others
            note: 314653 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s

(The survivors' notes are cut to one line each here.) The slack items give the worst setup path
``post_data[65]`` to ``u_ingress.post_stage_wild_set[5]`` (+43.6 ps, func, SS) and the worst hold
path ``scan_in[24]`` to the scan input of ``u_apb_regs.u_config_crossing.hold[23]`` (+7.46 ps,
func, FF, with the 10 ps hold uncertainty counted).

The project's steps ran in the same clone at 10c08b3 while the top's run went on, one ``make``
target each as ``make signoff`` runs them, and every one passed: views (11 s, nothing to rebuild),
project-checks (400 s), project-check-cases (103 s), flat-timing (107 s), flat-timing-cases (5
s), check-clock-targets (5 s) and check-clock-target-cases (6 s). The project checks gave hold
cells of 1.45%, 4.37% and 1.67% of the cell area (every delay cell counted) and SLVT shares of
3.52%, 2.73% and 12.51% for bank, delivery partition and top, and 11 cycles from header accept to
the verdict register.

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
     - +43.6 ps / +2.24 ns
   * - Hold, worst corner (FF)
     - +9.9 ps
     - +11.4 ps
     - +7.5 ps
   * - Clock latency / skew (sign-off command)
     - 321.5 / 30.3 ps
     - 308.7 / 22.8 ps
     - 498.1 / 42.4 ps
   * - Power, workload at TT / static drop
     - 61.3 mW / 0.18%
     - 54.3 mW / 0.15%
     - 336.2 mW (315.9 mW partitions and SRAMs) / 1.35%
   * - Mutants, all / control (own bench)
     - 100% (30 of 30) / 100%
     - 96.7% (29 of 30) / 100%
     - 93.3% (28 of 30) / 100% (20 of 20)
   * - Gate-level simulation
     - 24 of 24
     - 24 of 24
     - 24 of 24

The partitions' figures equal release 1.5's but for the delivery partition's mutants: its draw
caught 29 of 30, where release 1.5's caught 28. The one survivor, ``rtl/tme_clock_gate.sv:8``, is
one of release 1.5's two, which runs/mutants-5.rst shows unreachable; the whole run of signoff-13
(e558ba9) gave the same 29 of 30. The other of release 1.5's two, ``rtl/tme_delivery_queue.sv:159``,
is not a survivor of this run's draw; why the draw differs from release 1.5's was not looked into.

.. list-table:: The top, releases 1.5 and 1.6
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - top-route-22
     - top-route-23
   * - Cells at synthesis (synthesis report)
     - 49,474
     - 49,642
   * - Cell area, routed
     - 11,087.1 um2
     - 11,362.4 um2
   * - Flow setup slow / hold fast, guarded budgets
     - -7.5 / -32.2 ps
     - -0.4 / +4.3 ps
   * - Flat timing, func setup slow / hold fast
     - +29.0 / +10.0 ps
     - +15.1 / +10.0 ps
   * - Partition boundaries, least setup slow / hold fast
     - +29.1 / +38.2 ps
     - +38.2 / +36.6 ps
   * - Insertion delay / skew, slow
     - 581.02 / 49.9 ps
     - 575.59 / 66.8 ps
   * - Sign-off setup SS / hold FF / power
     - +29.0 / +0.66 ps / 335.1 mW
     - +43.6 / +7.5 ps / 336.2 mW

Top-route-23 is the first layout of 10c08b3, with the scripts and settings of release 1.5 and no
change between runs. The flow's worst setup path is ``post_data[132]`` into
``u_ingress.post_stage_desc[4]`` (-0.45 ps against the 50 ps-guarded budget) and its worst hold
path ``hdr_data[61]`` into ``u_ingress.hdr_stage_crc[5]`` (+4.26 ps against the 30 ps-guarded
budget); the header CRC register that held release 1.5's thinnest hold margin now has +4.26 ps
against the guarded budget in the flow, and the sign-off command's worst hold path is elsewhere
(``scan_in[24]`` into an APB crossing register's scan input, +7.46 ps at FF). The skew over all
registers of both levels rose from 49.9 to 66.8 ps at the slow corner, within its limit of 100 ps;
the insertion delay leaves 24.4 ps to its limit.

CI (``.ci/run`` on a clean clone with an empty HOME) passed on 10c08b3, the design inputs of the
release, in 973 s (9 of 9 steps). Not run on release 1.6: the mutant runs' second draws (``--seed
2``), ``make hot-sets`` and ``make model`` (neither the bank's RTL nor the protocols changed).
Before the release run, ``signoff run signoff/tme_top.toml --only bench,mutants -j 4`` (its own
--out) on a clone of 10c08b3 passed bench 16 of 16 and caught 28 of 30 and 20 of 20, with the two
survivors of release 1.5's full draw, and ``--only bench`` on a clone with release 1.5's RTL and
the bench of 10c08b3 failed, 15 of 16 items: the burst run, with the postings beside stored entries (34, 33, 16, 20 and 21 postings for n = 2, 3, 5, 6 and 8) and 997 and 996 headers in two rounds of ``wildcard_free_cycles``.

Memory. The partitions' release runs ran beside the top's layout, the record run and CI; the top's
release run ran beside the power record run and the project's steps, at up to 26.7 GB of 47
(used memory, sampled every 10 s). The record run's and CI's OOM scores were raised so that
either, not a release run, would be chosen. Nothing ran out of memory.
