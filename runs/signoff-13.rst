signoff-13: a whole run after the bench cases of runs/mutants-6.rst
===================================================================

The two bench commits after release 1.5 (8f817d5, 7bab5f4) change the top's testbench alone, so
the sign-off inputs of the top changed while rtl/, the constraints and the flow stayed those of
release 1.5. ``make signoff`` ran in the working checkout at e558ba9 (the later commit 56130bd
changes a run record only) with no layout in the build folder. It built every level again (``make views``,
about 11 minutes), ran the sign-off command on each level without the release bars, the partitions
side by side and then the top, and ran the project's seven steps. This is not a release run: it
ran in the working checkout, not a clean clone, and without ``--release``.

::

    SIGNOFF PASS tme_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    (2,562 s)
    SIGNOFF PASS tme_delivery: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    (1,415 s)
    SIGNOFF PASS tme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    (3,932 s)

.. list-table:: The top's figures against release 1.5
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff-12 (release 1.5)
     - signoff-13
   * - Mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 20 of 20
   * - Gate-level runs
     - 24 of 24
     - 24 of 24
   * - Bench runs, time in all
     - 16 of 16
     - 16 of 16, 77 s
   * - Setup slack, slow corner / hold slack, fast corner
     - +29.0 ps / +0.66 ps
     - +28.96 ps / +0.66 ps
   * - Power
     - 335.1 mW
     - 335.1 mW
   * - Static IR drop
     - 1.35%
     - 1.35%
   * - Record
     - 21 of 21
     - 21 of 21

The survivors of the top's draw are ``rtl/tme_top_select.sv:450`` and
``rtl/tme_top_returns.sv:334`` (runs/mutants-5.rst). The project steps passed: views,
project-checks, project-check-cases, flat-timing, flat-timing-cases, check-clock-targets and
check-clock-target-cases. Flat timing gave func +29.0 and +218.4 ps setup, +28.3 and +10.0 ps hold
(slow, fast), and the clock targets 581.02 and 368.83 ps insertion, 49.9 and 40.9 ps skew and 5.0
ps between taps, all equal to signoff-12. The second mutant draw (``--seed 2``) was not run.
