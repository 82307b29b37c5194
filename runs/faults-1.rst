faults-1: the five faults of release 1.1 and the tests that show them
=====================================================================

Release 1.2 mends four RTL faults of release 1.1 and the shift mode's constraints. Each has a test
in the project's own benches, or a project check where no simulation can show it, that fails on
release 1.1 and passes on release 1.2. "Release 1.1" here is commit f7edf3a, the RTL of 31aa62d
with the bank's counter patch applied to rtl/, which is what release 1.1's layout implements. The
failing runs used a copy of that tree with the new bench or check files copied in.

.. list-table:: Tests and their results
   :header-rows: 1
   :widths: 18 30 26 26

   * - Fault
     - Test
     - Release 1.1
     - Release 1.2
   * - Wildcard injection corrects the word's other errors uncounted
     - top bench, ``ecc`` run, wildcard injection case; wildcard unit bench, ``counts``
     - ``BENCH FAIL``, 20 errors (CNT_ECC_CORR rises by 0 instead of 2, IRQ_STATUS bit 1 clear,
       a posting returned with status 5); unit bench 9 errors
     - ``BENCH PASS``; unit bench 3 errors, all of them double counts (below)
   * - OVF_CLEAR or INJ_GO held through presetn never reaches the core
     - top bench, ``resets`` run, held accesses; APB unit bench, ``held``
     - ``BENCH FAIL``, 9 errors (STATUS 0x5 after each held OVF_CLEAR, a second INJ_GO does not
       wait, ID reads 0 and an unmapped read gives no error); unit bench 8 errors
     - ``BENCH PASS``
   * - Readies and accepts switch at different moments under presetn
     - ``make check-reset-paths`` on the top's synthesized netlist; top bench ``resets`` run
     - ``CHECK presetn:post_ready FAIL reached by presetn at post_ready``, the same for hdr_ready
       and pay_ready, ``same_register:pay_ready FAIL``; bench: no transfer in the edges after
       presetn fell
     - 11 checks pass; bench passes, six transfers taken in the window
   * - Lookups of way 0's word stop every insert
     - bank bench ``hot_sets`` run (seed 12); top bench ``burst`` run; ``make hot-sets``
     - ``BENCH FAIL cycle 667 (hot_sets): an insert credit out for more than 330 cycles``
       (40 inserts per 1000 cycles); top: 0 postings per 1000 cycles
     - ``BENCH PASS``, 250 inserts per 1000 cycles with 765 to 772 lookups; top: 250 postings and
       750 headers per 1000 cycles
   * - Shift mode leaves the gated registers untimed
     - ``make check-views-timed`` (every level's hand-off netlist in OpenSTA, each mode) and its
       case ``views_timed_scan_held.sdc``
     - with 1.1's shift constraints: bank 10,216, delivery 10,789, top 12,687 endpoints that no
       clock times
     - 0 at every level in both modes

Wildcard table. An injection's read now keeps the codeword as stored, so its write-back XORs the
mask into the stored bits and leaves the word's other errors for a lookup or the scrubber to
correct and count, as the bank does. The search for the same cause found no other write-back of a
corrected word without a count. It found two ways to count one error twice, which are a
different cause and stay open: a lookup's correction that arrives while another word is written
is counted but not kept, so the scrubber counts it again; and a third word that evicts a buffered,
already counted correction. The wildcard unit bench's ``counts`` case checks both and fails on
them (3 errors); the top bench does not reach them.

APB registers. The OVF_CLEAR and INJ_GO flags, and the read data and error, are loaded while the
APB domain is in reset too, so an access held through presetn completes as the access it is. An
INJ_GO held through presetn carries the target and mask that presetn cleared (unit 0, set 0,
way 0, no bit), so the bench checks its request by the wait of a second INJ_GO behind it.

Readies. Under presetn alone, post_ready, hdr_ready and pay_ready and the accepts behind them now
come from the registered configuration valid; the raw gate stays for rst_n alone. The mend found
a fourth case: the delivery partition accepted a flit under the configuration valid while
pay_ready followed its registered copy, a cycle later, so a flit offered at the second edge after
presetn fell was refused by the partition and taken by the port. The partition now takes the same
registered copy. The rule, with its edge count, is in doc/interface.rst (Resets at the ports).

Bank. A tag access, a descriptor write or a slot release that lookups refuse 8 times in a row
raises the registered output ``rsp_lookup_hold``; the top closes hdr_ready for one cycle, and the
lookup port is empty 4 cycles after the hold. The access is granted at most 17 cycles after its
first refusal. Waiting inserts are taken in turn. Inserts that need a read of their word get 125 to
140 per 1000 cycles, so the four_sets and five_sets runs reach 184 to 233 (seeds 1 to 8, was 79 to
191 and 108 to 205), not 250. Headers lose one cycle in four to the holds, and the top can lose more while the postings
that the holds delayed are in flight (doc/specification.rst, Throughput).

Shift mode. The shift constraints leave scan_en free, so an outside timer passes the clock through
every clock gate. The flow's own timer passes it even with the enable held at 1 (its shift pass
and flat timing counted no untimed register with 1.1's constraints), so the check reads the
hand-off views in OpenSTA, as a chip team's timer would.

Not run on release 1.1: gate-level simulation, mutants and coverage of the new cases.
