signoff-11: the release run of release 1.4
==========================================

Release 1.4 lays out the top again from the RTL of 03ebcc7 and the scripts of f439224
(top-route-18); the partitions' RTL and scripts are those of release 1.2. A clone of ba5141d with
an empty build folder (a link to a new folder under /var/cache) ran ``make views``, which laid
out every level and wrote the hand-off views in 1,436 s. Its DEFs equal the working build's byte
for byte, the partitions' also those of release 1.2's release run. The sign-off command then ran
with the release bars on each partition in that clone::

    signoff run signoff/tme_bank.toml -j 5 --release
    signoff run signoff/tme_delivery.toml -j 4 --release

While they ran, the fix of the top was completed (03ebcc7, 7ca28fc) and the top's tree stage
changed (f439224), so the clone was brought forward twice, and ``make views`` at f439224 laid out
the top again (912 s, top-route-18; its DEF equals the working build's byte for byte). These
commits change no input of the partitions: every input that the partitions' reports list with its
hash (netlist, DEF, GDS, constraints, design file, RTL, benches, models; 26 for the bank and 21
for the delivery partition) equals the file at the release commit.

The top's record (dcb0377) was written by two runs with ``--record`` on top-route-18, since the
command takes no ``--record`` with ``--release``. In the working checkout, ``signoff run
signoff/tme_top.toml --record --only bench,size,placement,routing,slack -j 6`` (2,516 s) wrote 14
figures. In the release clone, beside the partitions' release runs, ``--record --only power -j 4``
(723 s) wrote power_mw, which the command counts from the partitions' own runs on the same GDS
files. The four figures of the constraint audit (timed and excepted endpoints, exceptions and
max delays) were not recorded again and stay those of release 1.3. A first record run, on
top-route-16, was stopped when the fix changed again. The top's release
run started in the clone at f439224 together with the power run, and the clone was brought
forward to dcb0377, which changes runs/signoff.csv and documents alone, before the run reached its
record check::

    signoff run signoff/tme_top.toml -j 8 --release

The verdict lines, each from a run with the release bars (``release`` is true in each
report.json)::

    SIGNOFF PASS tme_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    sign-off of tme_bank exit 0 in 4398 s
    SIGNOFF PASS tme_delivery: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    sign-off of tme_delivery exit 0 in 3285 s
    SIGNOFF PASS tme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    sign-off of tme_top exit 0 in 5964 s

Excerpt of the top's log::

    PASS  bench        16 of 16 items passed, 265 s
    PASS  gatesim      24 of 24 items passed, 1430 s
    PASS  slack        42 of 42 items passed, 1704 s
    PASS  mutants      2 of 2 items passed, 1878 s
            note: survivor 6 (all): rtl/tme_top_select.sv:450: u_select.g_pool[6].seq[5] stuck at 1
            note: survivor 13 (all): rtl/tme_top_returns.sv:334: u_returns.claims[1] inverted
    PASS  power        4 of 4 items passed, 4550 s
            note: each tme_bank counts with the 61.28 mW of its own run
    PASS  constrained  19 of 19 items passed, 4623 s
    PASS  ir           2 of 2 items passed, 5219 s
    PASS  drc          3 of 3 items passed, 5603 s
            note: the deck ran on 426 of the die's 2128 windows; --seed draws others
            note: 322403 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  routing      6 of 6 items passed, 5943 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s

The project's steps then ran in the same clone at dcb0377, one ``make`` target each as ``make
signoff`` runs them, and every one passed: views (41 s, nothing to rebuild), project-checks (459
s), project-check-cases (100 s), flat-timing (133 s), flat-timing-cases (19 s),
check-clock-targets (17 s) and check-clock-target-cases (18 s). The flat timing summaries equal
the working build's byte for byte.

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
     - +29.5 ps / +2.29 ns
   * - Hold, worst corner (FF)
     - +9.9 ps
     - +11.4 ps
     - +10.2 ps
   * - Clock latency / skew (sign-off command)
     - 321.5 / 30.3 ps
     - 308.7 / 22.8 ps
     - 515.7 / 31.4 ps
   * - Power, workload at TT / static drop
     - 61.3 mW / 0.18%
     - 54.3 mW / 0.15%
     - 335.0 mW (315.9 mW partitions and SRAMs) / 1.35%
   * - Mutants, all / control (own bench)
     - 100% (30 of 30) / 100%
     - 93.3% (28 of 30) / 100%
     - 93.3% (28 of 30) / 100%
   * - Gate-level simulation
     - 24 of 24
     - 24 of 24
     - 24 of 24

The partitions' figures equal release 1.3's. The delivery partition's two survivors,
``rtl/tme_clock_gate.sv:8`` and ``rtl/tme_delivery_queue.sv:159``, are those that ``make
prove-delivery-queue`` shows unreachable (runs/mutants-5.rst). The top's two survivors are release
1.3's, argued unreachable without a proof (runs/mutants-5.rst); a mutant run alone on the first
form of the fix (2160013) and one on 03ebcc7 left the same two. The record check compared the
constraint audit's figures with release 1.3's record: 88,402 timed endpoints against 88,372,
3,590 excepted endpoints, 8 exceptions and 11 max delays as recorded.

Top-route-16, -17 and -18. Top-route-16 was laid out from the first form of the fix (2160013):
flow -1.5 ps setup slow against the guarded port budgets, +3.7 ps hold fast, flat timing func
+30.3 / +10.0 ps. The fix was completed before its sign-off (runs/faults-3.rst). Top-route-17,
from 03ebcc7, met the flow's figures (-4.1 / +6.7 ps) but failed the clock targets in flat timing:
the latest arrival, the wildcard table's descriptor SRAM clock pin, came at 600.86 ps against the
600 ps limit, and the skew was 69.7 ps. The tree builder had taken a leaf slew aim of 37.5 ps from
the libraries, where it took 33.1 ps on top-route-15, and built the top's core register tree 13
levels deep (latency 336 to 355 ps before the H-tree, against 295 to 311 ps). f439224 gives the
aim as 33 ps; a trial of the tree stage on top-route-17's placement gave 8 levels and 279 to 299
ps, and top-route-18 followed::

    flat timing, slow:  setup_wns_ps 24.9 u_select.second_seq[41]$_DFF_P_/D
    flat timing, fast:  hold_wns_ps 10.2 u_bank2/u_return.return_seq[35]$_SDFF_PP0_/SI
    clock targets:      insertion 578.36 / 362.16 ps, skew 49.1 / 37.8 ps, taps 5.5 / 3.5 ps
    flow, slow:         -24.39 slack (VIOLATED), hdr_data[63] -> u_ingress.hdr_stage_crc[3]
                        (input external delay 450 ps: 400 ps budget and the 50 ps guard)

.. list-table:: The top, release 1.3 and 1.4
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - top-route-15
     - top-route-18
   * - Cells at synthesis (the command's count)
     - 49,597
     - 49,450
   * - Cell area, routed
     - 11,335.4 um2
     - 11,010.0 um2
   * - Flow setup slow / hold fast, guarded budgets
     - -27.4 / +5.1 ps
     - -24.4 / +10.3 ps
   * - Flat timing, func setup slow / hold fast
     - +11.5 / +10.2 ps
     - +24.9 / +10.2 ps
   * - Partition boundaries, least setup slow / hold fast
     - +22.2 / +61.2 ps
     - +29.3 / +51.4 ps
   * - Insertion delay / skew, slow
     - 576.88 / 58.5 ps
     - 578.36 / 49.1 ps
   * - Sign-off setup SS / hold FF / power
     - +20.6 / +9.9 ps / 336.5 mW
     - +29.5 / +10.2 ps / 335.0 mW

Not run on release 1.4: the mutant runs' second draws (``--seed 2``), ``make hot-sets`` and
``make model`` (neither the bank's RTL nor the protocols changed), and the constraint audit with
``--record``. CI (``.ci/run`` on a clean clone with an empty HOME) passed on df7e0bf (1,404 s) and
on b4c3716 (1,118 s), whose design inputs are those of the release.

Memory. The partitions' release runs, the record run and a layout of the top ran side by side at
up to 36 GB of 47; the record run's processes had their OOM score raised so that it, not a
release run, would be chosen. Nothing ran out of memory.
