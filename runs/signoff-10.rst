signoff-10: the release run of release 1.3
==========================================

Release 1.3 lays out the top again from the RTL of 47bc82e (top-route-15); the partitions' RTL and
scripts are those of release 1.2. A clone of 47bc82e with an empty build folder (a link to a new
folder under /var/cache) ran ``make views``, which laid out every level and wrote the hand-off
views in 2,452 s. The final DEFs of all three levels are byte for byte those of the working build
(the partitions' also those of release 1.2's release run). The clone was brought forward to
83d2fa1, which adds the top bench's wildcard count case and changes no input of a layout or view,
and the sign-off command ran with the release bars on each partition::

    signoff run signoff/tme_bank.toml -j 5 --release
    signoff run signoff/tme_delivery.toml -j 4 --release

The project's steps then ran in the same clone, one ``make`` target each as ``make signoff`` runs
them (views, project-checks, project-check-cases, flat-timing, flat-timing-cases,
check-clock-targets, check-clock-target-cases), and every one passed. Their inputs at 83d2fa1
equal those at 956c74a. The partitions' sign-off inputs (each report lists them with their hashes:
netlist, DEF, GDS, constraints, design file, RTL, benches and models) are the same at 83d2fa1 and
at 956c74a.

The top's record (956c74a) was written by two runs with ``--record``. A whole run in the working
checkout on the same layout, ``signoff run signoff/tme_top.toml --record -j 8`` (7,067 s), gave
every figure but power: the partitions' runs beside it were release 1.2's, copied in, whose layouts
equal this release's byte for byte but whose GDS files carry another stream date, so the command
found no run of the partitions' own that judged these GDS files, counted the top's own power alone
(37.06 mW) and failed its levels check. ``signoff run signoff/tme_top.toml --record --only power -j
4`` in the release run's clone, beside the partitions' release runs above, then recorded power_mw
(336.478 mW, 878 s). The top's release run was started in the clone at 83d2fa1 together with that
power run, and the clone was brought forward to 956c74a, which changes runs/signoff.csv alone,
about 20 minutes later, long before the run reached its record check. The record check reads
runs/signoff.csv when it runs; the file is not among the inputs that the report lists::

    signoff run signoff/tme_top.toml -j 8 --release

The verdict lines, each from a run with the release bars (``release`` is true in each
report.json)::

    SIGNOFF PASS tme_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    sign-off of tme_bank exit 0 in 4507 s
    SIGNOFF PASS tme_delivery: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    sign-off of tme_delivery exit 0 in 3239 s
    SIGNOFF PASS tme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    sign-off of tme_top exit 0 in 6802 s

Excerpt of the top's log::

    PASS  bench        16 of 16 items passed, 275 s
    PASS  gatesim      24 of 24 items passed, 1652 s
    PASS  mutants      2 of 2 items passed, 2105 s
            note: survivor 5 (all): rtl/tme_top_select.sv:450: u_select.g_pool[6].seq[5] stuck at 1
            note: survivor 13 (all): rtl/tme_top_returns.sv:334: u_returns.claims[1] inverted
    PASS  power        4 of 4 items passed, 2159 s
            note: each tme_bank counts with the 61.28 mW of its own run
    PASS  slack        42 of 42 items passed, 2427 s
    PASS  ir           2 of 2 items passed, 2624 s
    PASS  constrained  19 of 19 items passed, 5734 s
    PASS  drc          3 of 3 items passed, 6742 s
            note: the deck ran on 426 of the die's 2128 windows; --seed draws others
            note: 331260 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  routing      6 of 6 items passed, 6776 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s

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
     - +20.6 ps / +2.58 ns
   * - Hold, worst corner (FF)
     - +9.9 ps
     - +11.4 ps
     - +9.9
   * - Clock latency / skew (sign-off command)
     - 321.5 / 30.3 ps
     - 308.7 / 22.8 ps
     - 501.2 / 29.7 ps
   * - Power, workload at TT / static drop
     - 61.3 mW / 0.18%
     - 54.3 mW / 0.15%
     - 336.5 mW (315.9 mW partitions and SRAMs) / 1.35%
   * - Mutants, all / control (own bench)
     - 100% (30 of 30) / 100%
     - 93.3% (28 of 30) / 100%
     - 93.3% (28 of 30) / 100%
   * - Gate-level simulation
     - 24 of 24
     - 24 of 24
     - 24 of 24

The partitions' figures equal release 1.2's but for the bank's mutants (96.7% and 95% in
signoff-8), which the bench cases added after release 1.2 now catch. The delivery partition's two
survivors, ``rtl/tme_clock_gate.sv:8`` and ``rtl/tme_delivery_queue.sv:159``, are those that
``make prove-delivery-queue`` shows unreachable (runs/mutants-5.rst). The top's two survivors,
``rtl/tme_top_select.sv:450`` and ``rtl/tme_top_returns.sv:334``, are the two of release 1.2's draw
argued unreachable without a proof (runs/mutants-5.rst); the bench cases added after release 1.2
catch the other four survivors of that draw (runs/signoff-8.rst).

Top-route-15. The top's flow ended at -27.4 ps of setup at the slow corner against the port
budgets made 50 ps harder, +22.6 ps against the specified ones, and +5.1 ps of hold at the fast
corner against budgets 30 ps harder (top-route-14: -0.3 and +10.1). The ten worst paths run from
``hdr_data`` into the header CRC register ``u_ingress.hdr_stage_crc`` and from ``u_delivery`` to
``hwr_*`` outputs. The CRC paths were mapped differently by synthesis (a full adder's sum in place
of XOR gates) and carry two hold delay cells, about 100 ps, just ahead of the register. The repair
round takes out delay cells only on the chain of single-load buffers behind an input port, so it
did not reach them (it took out 4 elsewhere). Flat timing, which times the port budgets
from the register at the mean arrival of both levels, gives +11.5 ps on the same path (the
reference register 11.1 ps later than the flow's), so the layout was kept::

    flat timing, slow:  setup_wns_ps 11.5 u_ingress.hdr_stage_crc[7]$_DFF_P_/D
    flat timing, fast:  hold_wns_ps 10.2 u_status.cnt_unexpected[2]$_SDFF_PP0_/SI
    flow, slow:         -27.40 slack (VIOLATED), hdr_data[66] -> u_ingress.hdr_stage_crc[7]
                        (input external delay 450 ps: 400 ps budget and the 50 ps guard)

.. list-table:: The top, release 1.2 and 1.3
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - top-route-14
     - top-route-15
   * - Cells at synthesis (the command's count)
     - 48,105
     - 49,597
   * - Flow setup slow / hold fast, guarded budgets
     - -0.3 / +10.1 ps
     - -27.4 / +5.1 ps
   * - Flat timing, func setup slow / hold fast
     - +16.2 / +10.1 ps
     - +11.5 / +10.2 ps
   * - Partition boundaries, least setup slow / hold fast
     - +59.2 / +54.3 ps
     - +22.2 / +61.2 ps
   * - Tap spread slow / fast, insertion slow, skew slow / fast
     - 3.6 / 2.3, 576.1, 53.6 / 38.6 ps
     - 4.2 / 2.1, 576.9, 58.5 / 39.0 ps
   * - Hold cells, SLVT share
     - 2.14%, 13.05%
     - 2.10%, 14.89%

Memory. The first record run of the top, started beside both partitions' release runs and
``make views``, was ended by the kernel's out-of-memory killer after 5,002 s (the command's own
process held 12.7 GB); the delivery partition's first release run had been ended by hand at
1,026 s to free memory, and ran again in full. A first release run of the top, started while the
second record run was in its last half hour, was ended by the out-of-memory killer after 1,874 s
(14.3 GB in the command's process). A top run needs about 25 GB, and two do not fit beside each
other on this machine's 48 GB.

Not run on release 1.3: the mutant draws with ``--seed 2`` (release 1.2's are in
runs/mutants-5.rst), ``make hot-sets`` (the bank is unchanged; its last run is at 59d74ff) and
``make model``.
