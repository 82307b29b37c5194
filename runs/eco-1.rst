eco-1: functional ECO 1, CNT_ECC_CORR counts every corrected error once
=======================================================================

Release 1.0 left one open case of the specification: CNT_ECC_CORR missed a single-bit error that
a lookup corrected in the entry that it held when the entry was consumed before the write-back
read the word, and the flush's returns of corrected entries were not counted either
(doc/design_review.rst, row E1). Release 1.1 fixes it as an ECO on the routed bank of release
1.0, and mends with a second, timing ECO on the routed top the one flat path that the first
moved below zero. rtl/, tb/ and the layout scripts of release 1.0 are unchanged, so ``make``
still rebuilds the 1.0 databases of signoff-6.

The change
----------

``eco/tme_bank_counter.patch`` changes the bank's read-modify-write unit and adds two outputs to
its lookup (the rule and its cases are in doc/bank.rst, Corrected errors):

- The lookup reports, from its stage-4 registers, that the entry it holds was read with a
  single-bit error (an odd syndrome), and which way it is. The event is registered in the unit.
- It marks the held way in the waiting write-back of its word, or asks for a write-back of that
  word at the tail of the queue, ahead of the lookup's own request of that cycle. A place's marks
  clear when its write-back starts, and the operation in progress takes marks of its word until
  its check cycle.
- A write-back counts each way that it corrects whose entry is stored and written, and each
  marked way, so an entry committed before the write-back is counted once.
- The flush walk counts the single-bit error of each entry that it returns.
- A lookup that a reset cut short holds nothing. The bank bench's count_flush_reset case found
  this on the first patch: a single-edge reset during a lookup left a stray hold that counted an
  entry that the reset had cleared.

The patch adds 20 registers: the 4 x 2 write-back marks, the 2 marks of the operation in
progress and the 10 registers of the held event.

``eco/tme_bench_counter.patch`` adds the counter cases to the bank's design bench and to the
top bench, each read and compared with the bench's model of the rule (the reference model's
``count_ecc_corrected`` at the top), as one run ``counts`` of each patched design file.
``make eco-source`` applies both patches to a copy in build/eco1/source, whose design files the
ECO's sign-off configurations read.

The new cases on release 1.0 and on the patch
---------------------------------------------

``make -j3 eco-bench-check`` runs each case alone from the counts run's arguments, once on a copy
with the release 1.0 RTL and the bench patch alone, where it must fail on a count, and once on
the patched copy, where it must pass. A run on the 1.0 RTL counts as the expected failure only if
it reached its end and every error that it reports is a count miss. On commit 7c6f99f:

.. list-table::
   :header-rows: 1

   * - Case
     - Bank, 1.0
     - Bank, 1.1
     - Top, 1.0
     - Top, 1.1
   * - count_commit: the held entry is committed before its write-back
     - fails, 6 count misses
     - passes
     - fails, 8 count misses
     - passes
   * - count_two_ways: two corrected ways in one word
     - fails, 14 count misses
     - passes
     - fails, 8 count misses
     - passes
   * - count_queue_full: a correction while four write-backs wait
     - fails, 6 count misses
     - passes
     - fails, 4 count misses
     - passes
   * - count_scrub: a lookup's correction, then the scrubber's
     - fails, 12 count misses
     - passes
     - fails, 8 count misses
     - passes
   * - count_flush_reset: corrections in the cycle of a flush and of a reset
     - fails, 6 count misses
     - passes
     - fails, 4 count misses
     - passes

Every run of both patched design files passes on the patched RTL (``make simulate-source``, 11
bank runs and 12 top runs), and every run of the release 1.0 design files passes on rtl/
(``make simulate-source SOURCE_ROOT=.``). Some sub-cases count the same on both releases
(released entries, and the case in which the count still falls short: a held entry committed
while four write-backs wait and none is of its word); they pass on both and guard against double
counting. In count_queue_full the bank's model is told which words wait rather than working it
out, and at the top only the committed sub-cases of that case are run.

The bank's ECO
--------------

The ECO is ``make eco-tme_bank`` on the routed bank of release 1.0 (bank-route-8):

#. The patched RTL is synthesized as the release was (build/eco1/tme_bank/synth, 42,949 cells).
#. ``scripts/eco_cones.py`` copies from that netlist the whole fan-in cone of each register and
   clock gate that the patch changes (eco/tme_bank_counter.targets: 66 data and enable pins), up to
   registers, clock gates, macros and ports, which the routed netlist holds under the same names.
   It gave 519 gates, 20 new registers and 542 new nets.
#. ``flow/eco_function.tcl`` removes the fill, makes the edits, removes the 98 gates of the old
   cones that drive nothing any more, places the new cells at the mean of their neighbours and
   legalizes them with every other cell locked, gives each new register the clock leaf of its
   nearest register, and routes only the nets whose pins changed (797 nets).
#. ``flow/eco_function_repair.tcl`` repairs on extracted wires with the release's cells held
   (dont_touch), so that only the ECO's cells are sized and the repair adds 14 hold cells; it
   routes their nets again (220).
#. fill, the final views and the GDS, as in the release's flow.

A first layout of the patch missed setup by 36.3 ps in the flow's estimate, on the path from the
lookup's stage-3 syndrome through the write-back request into the marks: the held event's place
in the queue was taken behind the lookup's own request. The patch now puts the held event first,
registers it, and clears the marks as a write-back starts, and the repair round may spend more
area on the copied cones (``set_opt_config -area_per_period 30``, 20 ps in hand). The layout then
had +19.0 ps setup slow and +10.2 ps hold fast in the flow's estimate.

Equivalence takes as its netlist ``build/eco1/tme_bank/synth/eco_synth.v``: the release's
synthesized netlist with the same edits (``flow/eco_netlist.tcl``), which is what the layout
implements. The equivalence tool proved it equivalent to the patched RTL (``make
eco-equivalence-tme_bank``: EQUIVALENT). Against the patched RTL's whole resynthesis, whose
unchanged logic is built anew, the sign-off command's equiv check left 7 of 11,946 registers
undecided (``u_lookup.s3_residue[16]``, ``[17]``, ``[18]``, ``[24]``, ``u_lookup.s3_syndrome[16]``,
``[18]``, ``[24]``), which fails; its rtl check, which compares the layout's netlist with the
patched RTL itself, passed.

The top's timing ECO
--------------------

With the bank's ECO, flat timing at the slow corner fell to -1.2 ps on ``pay_data[202]`` into the
delivery partition's staging register, a path of the unchanged top and delivery layouts. Its
input delay counts from the register at the mean clock arrival of both levels, and the ECO's 80
new registers and rerouted clock wires made a different register the mean one, 7.5 ps later than
the release's. ``eco/tme_top_timing.resize`` sizes up the three top buffers of that path
(``load_slew13301``, ``load_slew19965`` and ``rebuffer1319`` to BUFx4f), and ``flow/eco_resize.tcl``
does it on the routed top with every other cell locked, takes up the wires of their 4 nets and
writes the open layout. The top alone went from +29.0 to +76.2 ps on that path, the next worst
input path into the delivery partition being +42.1 ps.

The router also moves the wires of neighbouring nets when it clears its own violations, so the
first form of this ECO (routing the 4 nets in the top's database) changed 44 nets. Since e8bd3c2
the 4 nets are routed in a scratch session instead (``flow/eco_hold_route.tcl``): it reads the open
layout, turns each of the other 71,024 routed nets into a special net whose wire is the same 1.94
million shapes as special wires, so that the router cannot move it, and routes the 4 nets (one
spacing violation on M4 after the first pass, none after the second, 18 s). ``scripts/eco_splice.py``
copies the 4 nets' entries, and any new via definition, from the scratch layout into the open
layout, and fails if the scratch route changed any cell, left a changed net without wiring,
redefined a via or was given a net that the layout lacks (``make eco-splice-cases``: each of the
four cases fails). ``flow/eco_read.tcl`` reads the spliced layout into a new database, with the
supply connection rules set again since a layout definition does not hold them, and fill, final
views and the stream follow as before. Compared net by net, the top's final layout now differs
from release 1.0's in those 4 nets alone; pins, supply wires and every other cell and net are
line for line the same, apart from 4 fill cells that the wider buffers displaced.

What the [frozen] checks give
-----------------------------

The bank's configuration (signoff/tme_bank_eco1.toml) starts ``[frozen]`` from the release's
routed DEF (the sign-off command's layout tool cannot read the router's database) and keeps pins,
pin order, outline and placement, with the 98 removed gates listed by name. Its goals were set
from the patch before the run. The top's (signoff/tme_top_eco1.toml) keeps logic, placement,
clock tree, pins, pin order and outline, with the two legalized buffers excepted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank (goal)
     - Top (goal)
   * - cells_added
     - 553 (at most 700): 519 copied gates, 20 registers, 14 hold cells
     - 0 (0)
   * - cells_removed
     - 98 (at most 150)
     - 0 (0)
   * - cells_resized
     - 0 (0)
     - 3 (at most 3)
   * - cells_moved
     - 0 (0)
     - 2 (at most 3)
   * - nets_rerouted
     - 1,921 (at most 2,000)
     - 4 (at most 20); 44 in the first form, which failed the goal

The top's goal of 20 rerouted nets failed on the first form of its ECO: the timing ECO took up the
4 nets of the three buffers, and the router, which also moves neighbouring wires, changed 44. The
goal was kept, and the ECO was routed again with every other net held (above): the whole run
on e8bd3c2 counted the 4 nets alone.

The ECO's own scripts took up 797 nets and then 220; the router also rerouted neighbours of
those, which the sign-off command counts among the 1,921. Every other cell of the bank stands
where release 1.0 placed it.

Timing and power before and after
---------------------------------

Sign-off figures of the whole runs with ``--record`` (bank: ``signoff run signoff/tme_bank_eco1.toml
-j 6 --record``, started on commit 7c6f99f with the layout of the patch of 58e5956, 1,827 s,
SIGNOFF PASS, 29 checks; top: ``signoff run signoff/tme_top_eco1.toml -j 8 --record``, started on
commit e8bd3c2 with the held-net route, 3,576 s, SIGNOFF PASS, 30 checks, 4 nets rerouted; the
first form's run on 2786ede gave setup +44.4 / +156.5 / +215.9 ps, hold +25.2 / +16.8 / +9.3 ps,
333.5 mW and 1.33%, and failed its goal with 44 nets), against release 1.0's release run (signoff-6). The delivery partition is unchanged and keeps its
signoff-6 figures (setup +18.0 ps SS, hold +11.4 ps FF, 54.3 mW).

.. list-table::
   :header-rows: 1

   * - Level, figure
     - 1.0 (signoff-6)
     - 1.1 (eco-1)
   * - Bank setup SS / TT / FF (ps)
     - +40.5 / +133.3 / +177.3
     - +41.6 / +132.4 / +178.1
   * - Bank hold SS / TT / FF (ps)
     - +24.1 / +16.8 / +9.9
     - +23.4 / +16.8 / +9.9
   * - Bank shift setup SS (ns)
     - +6.66
     - +6.66
   * - Bank power, workload run at TT (mW)
     - 60.9
     - 61.1
   * - Bank static drop
     - 0.20%
     - 0.21%
   * - Bank cells at synthesis, cell area
     - 42,439, 8,727.3 um2
     - 42,886 (the ECO's netlist), 8,772.4 um2
   * - Bank mutants, all and control (design bench)
     - 93.3%, 95%
     - 100%, 100%
   * - Top setup SS / TT / FF (ps)
     - +35.9 / +156.5 / +215.9
     - +44.4 / +156.5 / +215.7
   * - Top hold SS / TT / FF (ps)
     - +25.2 / +16.8 / +9.3
     - +26.4 / +16.8 / +9.1
   * - Top power, workload run at TT (mW)
     - 332.9
     - 333.5
   * - Top static drop
     - 1.33%
     - 1.33%
   * - Top mutants, all and control
     - 86.7%, 80%
     - 86.7%, 90%; 90.0%, 90% with the correction sweep (mutants-4)

In the flow's own estimate the bank went from +32.7 to +19.0 ps setup slow and stayed at +10.2
ps hold fast; the top stayed at +2.6 and +10.1 ps.

Flat timing in both modes
-------------------------

``make flat-timing`` now times both levels flat in the ``func`` and the ``shift`` mode at both
corners, with the setup and hold of every partition boundary, scan from and to the top's ports
included. On release 1.0 (top-route-13, bank-route-8, delivery-route-7) and on release 1.1:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - 1.0 setup / hold (ps)
     - 1.0 least boundary hold
     - 1.1 setup / hold (ps)
     - 1.1 least boundary hold
   * - func, slow
     - +6.3 / +26.9
     - +87.8 into ``u_delivery``
     - +7.2 / +26.9
     - +92.8 into ``u_delivery``
   * - func, fast
     - +212.7 / +10.1
     - +43.8 into ``u_delivery``
     - +212.6 / +10.1
     - +43.8 into ``u_delivery``
   * - shift, slow
     - +4602.4 / +26.9
     - +87.8 into ``u_delivery``
     - +4602.4 / +26.9
     - +92.8 into ``u_delivery``
   * - shift, fast
     - +5051.0 / +10.1
     - +43.8 into ``u_delivery``
     - +5051.0 / +10.1
     - +43.8 into ``u_delivery``

The bank boundaries' least hold at the fast corner is +67.2 ps into ``u_bank3`` on both releases.
On release 1.1 the worst flat setup is +7.2 ps (``u_ingress.hdr_stage_crc[2]``), and the check of
the clock targets passes on it (taps 5.1 ps apart, insertion 581.5 ps, skew 77.2 ps slow).
Before the top's timing ECO, release 1.1 had -1.2 ps there, the one failing item.
Shift hold equals functional hold on every line, since the scan flops' data and scan-input hold
checks do not depend on the scan enable; only setup differs between the modes.
``make flat-timing-cases`` is caught on each of its five bad summaries, and a hold miss of -4.0 ps
planted in the fast shift summary failed ``make flat-timing``.

What failed or was not checked
------------------------------

- The first form of the top's ECO failed its goal of at most 20 rerouted nets (44); the goal was
  kept and met by routing with every other net held (4 nets, e8bd3c2).
- The release run of release 1.1 (runs/signoff-7.rst: ``make signoff SIGNOFF_ARGS=--release``
  from a clean checkout of 31aa62d, 6,292 s) gave SIGNOFF PASS at every level and passed every
  project step; the tag ``v1.1`` names 31aa62d. Its lock check is not applicable, as the clone
  has no locked limits beside it; ``signoff lock`` passes in the working checkout. CI (.ci/run on
  a clean clone of 31aa62d with an empty HOME) passed its 9 steps in 759 s.
- A first top run with ``--record``, started beside the bank's and CI, was stopped by the
  machine's out-of-memory killer after 12 minutes (a 17.6 GB process) and ran again alone.
- The top's second mutant draw (``--only mutants --seed 2`` on tme_top_eco1, after the third round
  of cases) caught 25 of 30 (83.3%, the bar is 85%) and 16 of 20, with the survivors of
  mutants-3: a check-queue entry that cannot fill (tme_top_flush.sv:156), a queue slot refilled
  at once (tme_bank_queue.sv:192), a buffer bit (tme_bank_lookup.sv:446), the wildcard buffer's
  replacement order (tme_wildcard.sv:871) and one corrector bit (tme_secded_dec.sv:53), which only
  a sweep longer than the bench's time limit catches. Three rounds of cases were made for it
  (3b55706, near_key in mutants-3, the correction sweep in mutants-4); the default draw rose to 27
  of 30.
- The count can still fall short in one case: a held entry committed while four write-backs wait
  and none is of its word. This is the specified outcome (doc/bank.rst), not a fix.
- The 20 registers that the ECO adds to each bank are plain flip-flops on no scan chain; the scan
  shift check shifts the bank's 11,926 scan flops as before. Test coverage of the new logic was
  not measured.
- The sign-off equiv check compares the layout with the release's synthesis plus the copied
  cones (make eco-equivalence-tme_bank proves that netlist against the patched RTL), not with the
  patched RTL's whole resynthesis, against which 7 lookup registers stayed undecided. The rtl
  check against the patched RTL passed, with 211 of 37,449 compare points resting on 64 random
  runs of 20,000 cycles.
- The ECO copies whole cones up to registers rather than reusing the gates that the release
  already has for unchanged logic, so 519 gates came in where fewer would do.
- The flat port budgets count from the register at the mean clock arrival; the bank's ECO moved
  that reference by 7.5 ps, and the top's timing ECO buys back the one path that it broke. Any
  later change of clock arrivals can move it again.
- ``duplicates`` finds flow/eco_procs.tcl repeating procedures of flow/eco.tcl, which stays as
  release 1.0 built with it, and the opening and closing steps of flow/eco_function.tcl,
  flow/eco_function_repair.tcl and flow/eco_resize.tcl repeating one another.
- The bank bench's count_queue_full case is told by the test which words wait rather than
  working it out, and the top runs only its committed sub-cases.
