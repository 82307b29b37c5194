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
