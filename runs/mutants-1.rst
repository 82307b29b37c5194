mutants-1: the mutant draw at the top, over the RTL of every level
==================================================================

mutants-1 is the sign-off command's mutants check at the top (its draw covers the modules of every
level), on the RTL of commit 1601344, in which the wildcard table writes its entry word by
constant selects. Before that commit the check's baseline failed: the command reads the RTL
through Yosys, whose re-emitted variable part-select Verilator reads as zero, and 10 of the 12
bench runs failed on the re-emitted RTL. With the fix the baseline passes all 12 runs.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
     - Proved equivalent (replaced)
   * - All modules
     - 21 of 30
     - 26
     - 2
   * - Control logic
     - 13 of 20
     - 14
     - 2

The check fails both bars and stands in signoff/pending. The check took 2,430 s at four cores.
The bank's and the delivery partition's own draws were not run. The survivors need better tests;
the design is not changed for them.

.. list-table:: Survivors
   :header-rows: 1

   * - Number
     - Draw
     - Place
     - Change
   * - 4
     - all
     - ``rtl/tme_wildcard.sv:559``
     - 'consume_valid && consume_set == w4_set' stuck at 1
   * - 5
     - all
     - ``rtl/tme_top_admission.sv:220``
     - the value after 'bank_count[i] <= '0;' stuck at 0
   * - 8
     - all
     - ``rtl/tme_top_returns.sv:239``
     - u_returns.claims[1] inverted
   * - 10
     - all
     - ``rtl/tme_top_select.sv:425``
     - bit 0 of 'pool_way[i]' inverted
   * - 13
     - all
     - ``rtl/tme_wildcard_queue.sv:190``
     - u_wildcard.u_queue.free_pointer[2] inverted as the condition of 'occupied[free_pointer]'
   * - 14
     - all
     - ``rtl/tme_bank_queue.sv:153``
     - 'hold_valid && slot_set[k] == hold_set' stuck at 1
   * - 16
     - all
     - ``rtl/tme_bank_key_compare.sv:46``
     - bit 2 of a constant inverted
   * - 23
     - all
     - ``rtl/tme_delivery_aligner.sv:113``
     - bit 0 of a constant inverted
   * - 25
     - all
     - ``rtl/tme_top_ingress.sv:85``
     - u_ingress.now_seq[45] stuck at 1
   * - 96
     - control
     - ``rtl/tme_wildcard_queue.sv:204``
     - bit 1 of the value after 'if (free_advance) begin' inverted
   * - 98
     - control
     - ``rtl/tme_bank_lookup.sv:458``
     - u_bank0.u_lookup.ecc_valid stuck at 0
   * - 100
     - control
     - ``rtl/tme_top_select.sv:283``
     - 'wild_result_hit0 | wild_result_hit1' stuck at 1
   * - 104
     - control
     - ``rtl/tme_wildcard_queue.sv:194``
     - u_wildcard.u_queue.push_valid stuck at 1 as the condition of 'if (push_valid) begin'
   * - 107
     - control
     - ``rtl/tme_bank_rmw.sv:567``
     - the case match for 'CHECK: begin' inverted as the condition of 'CHECK: begin'
   * - 109
     - control
     - ``rtl/tme_wildcard_queue.sv:120``
     - 'slot_set[slot] == drain_query_set' inverted
   * - 110
     - control
     - ``rtl/tme_top_returns.sv:175``
     - u_returns.push inverted
