signoff-1: whole sign-off runs of every level on the frozen RTL
===============================================================

Each run is ``signoff run signoff/LEVEL.toml -j 4`` from a clean clone of the named commit, with
its build folder linked to the routed levels. Excerpts of the command's output follow; the
verdicts of runs still going when this record was written are given as far as they had reached.

Bank, on bank-route-5 (RTL unchanged since 0ab50e8)
---------------------------------------------------

SIGNOFF FAIL, 25 checks passed in 3,657 s: lock, design, size, structure, bench, crossings, grid,
placement, equiv, lvs, coverage, parasitics, slack (36 items), corners, rtl, macros, routing,
power, ir, gatesim, drc and the constraint audit. It failed three:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 3 ports meet logic with no buffer or pad between:
         req_inject_mask[28], req_inject_mask[35], req_inject_mask[85]
   FAIL  mutants      1 of 2 items passed
         fail all: 60 % (at least 85), 18 of 30 caught (2 others proved equivalent)
   ERROR record       runs/signoff.csv has no row for tme_bank

The ECO round now buffers such ports again (commit d844d88; bank-route-6 buffered the three, and
its timing is unchanged). The bank's unit bench now counts for its mutants: a mutants-only run
on it caught 28 of 30 and 17 of 20 (bars 85% and 70%), before its last three cases. The bank's
whole run has not been repeated on bank-route-6.

Delivery partition, on delivery-route-5 (commit 5357aa4)
--------------------------------------------------------

SIGNOFF FAIL, 24 checks passed: every timing, layout, deck, power, structure and crossing check,
bench, coverage and gatesim. It failed three:

.. code-block:: text

   FAIL  slack        36 of 37 items passed
         fail pending/setup/func/SS: nothing fails under the pending row: remove the row
   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught
   ERROR record       runs/signoff.csv has no row for tme_delivery

The pending row is removed, and the partition's unit bench now counts for its mutants (commit
b9d4b21). A second whole run with ``--record`` on commit b9d4b21 had passed 19 checks, including
slack, lvs, routing, ir and coverage, when this record was written; its gatesim,
mutants, drc and record were still running.

Top, on top-route-7 (commit 8f89f89)
------------------------------------

Still running when this record was written. Passed so far: design, equiv, bench, crossings,
coverage, grid, gatesim, placement, power, parasitics, electrical, slack (42 items), corners,
macros, rtl and the constraint audit (sdc, exceptions, clocks, constrained: the reserved outputs
tied at the top now leave no untimed endpoint). Misses:

.. code-block:: text

   OPEN  size         cells: 53203 cells (at most 36000), buffers and ties aside
   FAIL  structure    constant_output: 54 constant outputs not listed under [[allow]]
   FAIL  lvs          gds/cells: 6 cells differ between the GDS and the database:
                      u_bank1 (tme_bank) is not at its place in the GDS, ...
   FAIL  ir           drop/VDD: 2.5749 % (at most 2), 18 mV at u_delivery (281.688, 104.322)
                      drop/VSS: 14.645 % (at most 2), 103 mV at load_slew12180 (165.969, 0)

The 54 constant outputs are the reserved bits, now allowed with their reason (commit 30201e8).
The GDS stream had placed the three mirrored or rotated banks at their DEF points without their
orientation's offset; it now moves them (commit 80a0a73), and the new top GDS has every
partition at its place. Neither fix has been through the command yet. The static drop at the top is new and listed in
signoff/pending: the south strip's cells reach VSS poorly, and the delivery partition's VDD
connections are too few. DRC, mutants and the record had not ended.
