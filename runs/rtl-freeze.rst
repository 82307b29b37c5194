rtl-freeze: the last RTL changes before the freeze
==================================================

The RTL is frozen at commit 5357aa4. These are the RTL changes that the first full pass called
for, each with the report that asked for it. From the freeze on, an RTL change needs a reason from
a report, a review finding or a failing test, and is listed below with it.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Commit
     - Change
     - Reason
   * - 1601344
     - The wildcard table writes its entry word's way by constant selects.
     - The mutants check's baseline failed 10 of 12 bench runs on the RTL as the check re-emits
       it (runs/mutants-1.rst). Synthesis maps it to the same netlist.
   * - 0ab50e8
     - The two-set buffer's invariant moves from the bank's RTL into the bank's unit bench.
     - Gate-level simulation in the delivery partition's sign-off run on delivery-route-3 failed
       on the assertion from a random start state, before the registered reset acted.
   * - 2c40247
     - Spare registers behind the completion and notification outputs; a prefix-tree increment of
       the next host line; the host-write ready selects between counts formed ahead of it.
     - Placement of the delivery partition at -110.0 ps on paths from ``cpl_ready``
       (delivery-place-6), then -151.2 ps on the line increment (delivery-place-7); -28.1 ps after
       (delivery-place-8, runs/delivery-route-5.rst).
   * - 5357aa4
     - Reserved output bits tied at the top; the header hash ahead of the port register; the
       wildcard unit's stage-1 compares registered; one reset register for each partition; the
       partitions' scan outputs gated by ``scan_en``; local copies of the verdict valid.
     - The top's early sign-off run found 54 outputs with no timed path (the delivery
       partition's view has no arc for constant pins), and the top's placement report listed
       the header lookup (-82.2 ps), the wildcard early hit (-57.0 ps), the reset into the banks
       (-53.7 ps), the banks' scan outputs in the functional mode (-57.2 ps) and the verdict
       port registers (-136.0 ps).

Reopening after the first full pass
-----------------------------------

The RTL was reopened after commit 7d86993 for four reasons only: clock gating, the posting that
crosses an unexpected header (R11), aged and ECC returns (R15, M5), and the bank's two-set buffer
invariant as an assertion. Each change was first written into the specification and
doc/interface.rst (commits 162d1f4, 621788d, dbde47f, 44fb9f1), and the changed specification was
reviewed again (doc/design_review.rst, R17 to R27). The changes below, with the faults that the
benches and the sign-off command found on the way, are all that changed.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Commit
     - Change
     - Reason
   * - 59105dd, f6f1145, 8c6f82b, b5906a8, 89b151b, 9daf1bd
     - Clock gates (``tme_clock_gate``, test enable on ``scan_en``) on every group of eight or
       more registers that share a load enable: 93 in each bank, 142 in the wildcard unit, 93 more
       in the top and 54 in the delivery partition.
     - Clock gating: the design had none, and the top's own logic was 53,203 cells with about
       10,000 enable multiplexers.
   * - 1d0ae58
     - The delivery partition's registers that load under a port's ready keep their enable
       multiplexers (7 gates removed).
     - Review finding R26: the ready arrives from the die port with too little of the cycle
       left for a gate.
   * - 17d2ce4, dfd8148, 9daf1bd, 42e0d1e, 702753d, ec8dc18, db0bd1c
     - The posting's unexpected count, the key compare against the last 16 unexpected headers,
       the flush controller, notification bit 124, sequence numbers in returned completions and
       the status 6 completion.
     - R11, and review findings R17, R20 and R21.
   * - eb1650f, b87965a, e00e656, e6c5789
     - The bank and the wildcard unit raise a flush request for aged and broken entries and
       return every entry on the flush request.
     - R15 and M5.
   * - f1ab4df
     - The two-set buffer invariant is an assertion in the bank's RTL, from the first reset on.
     - The unit bench may not read inside the bank.
   * - 469ce35
     - Up to four lookup write-backs wait in the bank instead of one.
     - The bank unit bench's ecc_pair case (M10).
   * - 8bdcc7a
     - The return queue counts its free stages from one-bit inverses; a waiting unit return
       holds postings back; the flush's end is queued beside postings returned at admission.
     - The testbench's burst run (M9), and two flushes that did not end in the top unit bench.
   * - 4e5ed04
     - The delivery partition's gated queue and record entries are packed arrays.
     - The sign-off command's RTL check could not map a memory with a clock for each entry
       (M11).
   * - d18175b
     - The bank's write-through buffer holds the last three sets read.
     - The bank design bench's three_sets run: 96 inserts per 1000 cycles against 250 (R16).

The freeze is declared again at commit d18175b. The outline is not fixed anew: the locked goal
keeps the die area at most 209,130 um2, and the gated partitions fit inside it.
