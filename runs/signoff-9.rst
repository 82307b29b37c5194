signoff-9: the top's release run on the corrected record
========================================================

signoff-8's release run of release 1.2 passed both partitions and failed the top on its record
check alone (power_mw). Commit 04db901 records the top's power again (336.42 mW) and changes
documents; no input of a layout, view or bench changed since 59d74ff. In signoff-8's clone, with
its build folder (every level and view built there from an empty folder, and the partitions'
release runs of signoff-8 in build/signoff/), the checkout was brought forward to 04db901 and the
top alone ran as ``make signoff`` runs it::

    signoff run signoff/tme_top.toml -j 8 --release

The run took 6,740 s (signoff-8's top: 6,459 s); two mutant runs of a later commit shared the
machine for part of it. Release 1.2 is commit 04db901, tagged ``v1.2``. Its three levels now have
SIGNOFF PASS with the release bars: tme_bank and tme_delivery in signoff-8, tme_top here.

Excerpt of the run's log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 232 s
    PASS  gatesim      24 of 24 items passed, 1426 s
    PASS  power        4 of 4 items passed, 1867 s
    PASS  slack        42 of 42 items passed, 2182 s
    PASS  lvs          7 of 7 items passed, 2300 s
    PASS  mutants      2 of 2 items passed, 2302 s
    PASS  ir           2 of 2 items passed, 5248 s
    PASS  constrained  19 of 19 items passed, 5464 s
    PASS  sdc          21 of 21 items passed, 5469 s
    PASS  drc          3 of 3 items passed, 6336 s
    PASS  routing      6 of 6 items passed, 6714 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    sign-off of tme_top exit 0 in 6740 s

The figures equal signoff-8's for the top: setup +32.5 ps at SS (u_wildcard.u_queue.tag_pointer[0]
to the wildcard SRAM's write data), hold +9.7 ps at FF, power 336.42 mW at TT on the workload run,
static drop 1.35% (9.41 mV at u_delivery), mutants 27 of 30 and 17 of 20 in the default draw,
gate-level simulation 24 of 24, the levels check reading both partitions' PASS. The DRC deck ran
258 rules on 426 of the die's 2,128 windows (the command's sample; ``--seed`` draws others) and
judged 0 violations; 344,816 markers in 15 rules that stock blocks break too are not judged by the
command, and the two SRAM kinds without layout were taken as their LEF pins. The lock check passed in this clone, which has the locked limits beside it.
