signoff-12: the release run of release 1.5
==========================================

Release 1.5 lays out the top again from the RTL of e7c90fd and the scripts of 4bbfdc1
(top-route-22); the partitions' RTL and scripts are those of release 1.2. A clone of 0dbccb7 with
an empty build folder (a link to a new folder under /var/cache) built both partitions and their
timing views (``make`` of their GDS files and Liberty views); their DEFs equal the working build's
byte for byte. The sign-off command then ran with the release bars on each partition in that
clone::

    signoff run signoff/tme_bank.toml -j 5 --release
    signoff run signoff/tme_delivery.toml -j 4 --release

While they ran, the holds' phase (e7c90fd) and the top's tree stage (5e60f2f, 4bbfdc1) changed, so
the clone was brought forward to 4bbfdc1, and ``make views`` laid out the top and wrote the
hand-off views (about 10 minutes, top-route-22; its DEF equals the working build's byte for byte).
These commits change no input of the partitions: every input that the partitions' reports list
with its hash (netlist, DEF, GDS, constraints, design file, RTL, benches, models; 26 for the bank
and 21 for the delivery partition) equals the file at the release commit.

The top's record (aa06eba) was written by two runs with ``--record`` on top-route-22, since the
command takes no ``--record`` with ``--release``. In the working checkout, ``signoff run
signoff/tme_top.toml --record --only bench,size,placement,routing,slack,constrained -j 6`` (about
85 minutes, most of it the constraint audit) wrote 15 figures, the four of the constraint audit
among them (timed endpoints 88,417; excepted endpoints, exceptions and max delays unchanged). In
the release clone, after the partitions' release runs, ``--record --only power -j 4`` wrote
power_mw (335.122), which the command counts from the partitions' own runs on the same GDS files.
The top's release run started in the clone at 4bbfdc1, and the clone was brought forward to
aa06eba, which changes runs/signoff.csv and documents alone, before the run reached its record
check::

    signoff run signoff/tme_top.toml -j 8 --release

The verdict lines, each from a run with the release bars (``release`` is true in each
report.json), with the wall time from each log's first to its last line::

    SIGNOFF PASS tme_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    (2,632 s)
    SIGNOFF PASS tme_delivery: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    (1,748 s)
    SIGNOFF PASS tme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    (5,434 s)

Excerpt of the top's log::

    PASS  bench        16 of 16 items passed, 185 s
    PASS  gatesim      24 of 24 items passed, 1292 s
    PASS  slack        42 of 42 items passed, 1655 s
    PASS  power        4 of 4 items passed, 1883 s
            note: each tme_bank counts with the 61.28 mW of its own run
            note: each tme_delivery counts with the 54.29 mW of its own run
    PASS  mutants      2 of 2 items passed, 2725 s
            note: survivor 6 (all): rtl/tme_top_select.sv:450: u_select.g_pool[6].seq[5] stuck at 1
            note: survivor 13 (all): rtl/tme_top_returns.sv:334: u_returns.claims[1] inverted
            note: survivor 105 (control): rtl/tme_wildcard_queue.sv:224: bit 1 of the value after
                  'if (free_advance) begin' inverted, in the logic of u_wildcard.u_queue.free_pointer
    PASS  constrained  19 of 19 items passed, 4677 s
    PASS  ir           2 of 2 items passed, 4956 s
    PASS  drc          3 of 3 items passed, 5206 s
            note: the deck ran on 426 of the die's 2128 windows; --seed draws others
            note: 317792 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  routing      6 of 6 items passed, 5431 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s

(The survivors' notes are cut to one line each here.)

The project's steps ran in the same clone at aa06eba while the top's run went on, one ``make``
target each as ``make signoff`` runs them, and every one passed: views (19 s, nothing to rebuild),
project-checks (357 s), project-check-cases (101 s), flat-timing (119 s), flat-timing-cases (6
s), check-clock-targets (5 s) and check-clock-target-cases (6 s). The flat timing summaries equal
the working build's byte for byte. The project checks gave hold cells of 1.45%, 4.37% and 1.76%
of the cell area (every delay cell counted) and SLVT shares of 3.52%, 2.73% and 11.06% for bank,
delivery partition and top, and 11 cycles from header accept to the verdict register.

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
     - +29.0 ps / +1.95 ns
   * - Hold, worst corner (FF)
     - +9.9 ps
     - +11.4 ps
     - +0.66 ps
   * - Clock latency / skew (sign-off command)
     - 321.5 / 30.3 ps
     - 308.7 / 22.8 ps
     - 522.5 / 48.6 ps
   * - Power, workload at TT / static drop
     - 61.3 mW / 0.18%
     - 54.3 mW / 0.15%
     - 335.1 mW (315.9 mW partitions and SRAMs) / 1.35%
   * - Mutants, all / control (own bench)
     - 100% (30 of 30) / 100%
     - 93.3% (28 of 30) / 100%
     - 93.3% (28 of 30) / 95% (19 of 20)
   * - Gate-level simulation
     - 24 of 24
     - 24 of 24
     - 24 of 24

The partitions' figures equal releases 1.3's and 1.4's. The delivery partition's two survivors,
``rtl/tme_clock_gate.sv:8`` and ``rtl/tme_delivery_queue.sv:159``, are those that ``make
prove-delivery-queue`` shows unreachable (runs/mutants-5.rst).

The top's two survivors of the full draw are releases 1.3's and 1.4's, argued unreachable without a
proof (runs/mutants-5.rst). The control draw lost one mutant that release 1.4's bench caught: 105,
``rtl/tme_wildcard_queue.sv:224``, bit 1 of the insert queue's free pointer inverted in hold and
advance alike, so that the pointer swings between two slots and can free a younger slot before an
older one, which then stays occupied. The burst run's wildcard drain case caught it on release 1.4,
where lookups held about six postings in the queue until the headers ended and they then drained one
a cycle; with the lookup holds of release 1.5 the queue drains one posting every fourth cycle while
the headers run, and the six never gather. 0a2babe, after the release, adds rounds that release the
postings 36, 44 and 52 cycles after the headers start. With the mutant applied by hand (four-state
simulator, the drain case alone), releases at 36, 44 and 52 cycles fail (the flush never ends) and
at 48, 56 and 60 pass; the burst run with the new rounds fails in round 5, and passes on the RTL
(22,374 cycles). On 0a2babe, ``signoff run signoff/tme_top.toml --only bench,mutants -j 8`` (its own
--out) passed bench 16 of 16 and caught 28 of 30 and 20 of 20, with the full draw's two survivors of
the release run; no whole sign-off run was made on 0a2babe.

Top-route-19 to -22. Top-route-19 was laid out from the first form of the mend (0dbccb7) with the
settings of release 1.4. The tree builder kept back 45 ps of its skew limit of 30 ps for what
cells, legalizing and routing may add, and balanced the core register tree with extra levels: 13
levels, 380 to 396 ps. Flat timing failed the clock targets (latest late arrival 658.06 ps at the
wildcard descriptor SRAM's clock pin, skew 122.4 ps) and setup into ``u_bank2`` by 1.3 ps. Trials
of the tree stage on that placement gave 10 levels at limits of 40, 45, 53 and 60 ps, and 13 to 15
with larger sink clusters alone; 5e60f2f sets 53 ps, the limit that the builder named as leaving
room. Top-route-20 (5e60f2f) met the clock targets (insertion 571.37 ps) with flat setup +1.1 ps,
on ``post_data[150]``, whose buffers the repair round after routing had made slower for the
harder hold budget. Top-route-21 (e7c90fd, the holds' phase) came out at flat setup +30.8 ps but
an insertion delay of 605.60 ps, again at the wildcard descriptor SRAM's clock pin, whose buffer,
a copy of the nearest leaf's BUFx4, took 74.8 ps to drive the 25 fF pin. 4bbfdc1 gives each SRAM
clock pin of the top a BUFx12f (47.7 ps in a trial of the tree stage), and top-route-22
followed::

    flat timing, slow:  setup_wns_ps 29.0 u_wildcard.head_other_valid$_DFF_P_/D
    flat timing, fast:  hold_wns_ps 10.0 u_ingress.post_stage_unx_count[5]$_DFF_P_/SI
    clock targets:      insertion 581.02 / 368.83 ps, skew 49.9 / 40.9 ps, taps 5.0 / 5.0 ps
    flow, slow:         -7.53 slack (VIOLATED), hdr_data[53] -> u_ingress.hdr_stage_crc[5]
                        (input external delay 450 ps: 400 ps budget and the 50 ps guard)
    flow, fast:         -32.23 slack (VIOLATED), hdr_data[40] -> u_ingress.hdr_stage_crc[0]
                        (input minimum delay -30 ps: 0 ps budget and the 30 ps guard)
    sign-off, slack:    hold/func/FF pass 0.000658 ns (at least 0), hdr_data[40] to
                        u_ingress.hdr_stage_crc[0]$_DFF_P_/D

The hold path into the header CRC register is the release's thinnest margin: +0.66 ps at FF in
the sign-off command's timing, with its 10 ps hold uncertainty counted, and at least +10.0 ps in
flat timing. The register's CRC terms give some of its inputs long paths and others short ones,
so a delay at the register takes setup from the long ones (``hdr_data[60]`` has +19.5 ps of setup
there against the harder budget), and the repair round's hold repair left it. No repair that
delays only ``hdr_data[40]``'s branch was tried.

.. list-table:: The top, releases 1.4 and 1.5
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - top-route-18
     - top-route-22
   * - Cells at synthesis (synthesis report)
     - 49,458
     - 49,474
   * - Cell area, routed
     - 11,010.0 um2
     - 11,087.1 um2
   * - Flow setup slow / hold fast, guarded budgets
     - -24.4 / +10.3 ps
     - -7.5 / -32.2 ps
   * - Flat timing, func setup slow / hold fast
     - +24.9 / +10.2 ps
     - +29.0 / +10.0 ps
   * - Partition boundaries, least setup slow / hold fast
     - +29.3 / +51.4 ps
     - +29.1 / +38.2 ps
   * - Insertion delay / skew, slow
     - 578.36 / 49.1 ps
     - 581.02 / 49.9 ps
   * - Sign-off setup SS / hold FF / power
     - +29.5 / +10.2 ps / 335.0 mW
     - +29.0 / +0.66 ps / 335.1 mW

Not run on release 1.5: the mutant runs' second draws (``--seed 2``), ``make hot-sets`` and ``make
model`` (neither the bank's RTL nor the protocols changed). CI (``.ci/run`` on a clean clone with an
empty HOME) passed on 4bbfdc1, the design inputs of the release, in 1,255 s (9 of 9 steps); the commits after it change the burst run's drain case (0a2babe), the record and documents.

Memory. The partitions' release runs ran beside the top's layouts and trials; the top's release
run ran beside the record run and CI, at up to 36 GB of 47, with the record run's and CI's OOM
scores raised so that either, not the release run, would be chosen. Nothing ran out of memory. Two
earlier runs on superseded layouts (a record run on top-route-20 and CI on 5e60f2f) and the
clone's layout of 5e60f2f were stopped when the RTL changed again.
