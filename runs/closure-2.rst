closure-2: release 1.2 laid out, and the top's port paths in flat timing
=========================================================================

Release 1.2 lays out every level from RTL (bank-route-9, delivery-route-8, top-route-14). The
partitions closed on the first run with the flow unchanged: the bank at +31.5 ps setup slow and
+10.2 ps hold fast (54.8% utilization, one width step wider than bank-route-8), the delivery
partition, whose RTL did not change, with the figures of delivery-route-7. The top's own timing closed
too, but flat timing, which times the top's port budgets from the register at the mean clock
arrival of both levels, did not.

Cause
-----

The port budgets count from one register, the one whose arrival lies nearest the mean at both
corners (the sign-off command's ``at_mean_arrival``). The top's flow sees the partitions only
through their timing views, so it picks a register among the top's own, while flat timing picks
one among all 75,000 registers, most of them inside the partitions. On the first top of release
1.2 the two stood 53 ps apart at the slow corner (flat timing's later), and on a second one 36 ps
apart at the fast corner the other way. Hold repair before routing had also left more delay than
the routed fast corner needed on the input paths: post_data[218] reached its port register through
six delay cells (370 ps slow) with +77 ps of hold at the fast corner::

    flat timing, slow, first top:   setup_wns_ps -53.1 u_ingress.post_stage_desc[90]$_DFF_P_/D
                                    (reference u_bank0/inject_mask[120] at 565 ps; the flow's at 512 ps)
    flow, fast, same path:          77.33 slack (MET), hold

Fix
---

Two changes to the top's flow, each aimed at one half of the cause:

- The repair round on the routed database (flow/eco.tcl) takes delay cells out behind input ports
  whose setup slack is under a reserve, the fastest first, while the port's worst hold slack keeps
  its margin.
- Every layout stage times the core ports' budgets harder than the specification's, 50 ps for
  setup and 30 ps for hold (``SDC_PORT_GUARD_LATE`` and ``SDC_PORT_GUARD_EARLY``, set by
  flow/settings_tme_top.tcl and read by constraints/tme_top.sdc; 0 for sign-off, flat timing and the
  hand-off constraints). The hold guard is smaller because a shift of the reference's arrival at the
  slow corner comes to about 0.6 of it at the fast one.

.. list-table:: Flat timing of the top on successive runs (func mode; worst of each)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top
     - setup, slow
     - hold, fast
     - flow setup, slow
   * - no change
     - -53.1 ps
     - +10.6 ps
     - -0.3 ps
   * - delay cells taken out, hold margin 15 ps
     - +7.8 ps
     - -12.1 ps (scan_in[22] to a wildcard register)
     - +6.1 ps
   * - the same with a 50 ps allowance
     - +7.8 ps
     - -13.3 ps (the same path, untouched by the step)
     - +6.1 ps
   * - guard of 50 ps both ways
     - not run
     - not run
     - -49.3 ps against the guarded budget (post_data[205])
   * - guard of 50 ps setup, 30 ps hold (top-route-14)
     - +16.2 ps
     - +10.1 ps
     - -0.3 ps against the guarded budget

The first three rows were runs on release 1.2's RTL before the bank's insert-wait mend; the last
is release 1.2. In top-route-14 the repair round took 138 delay cells out. Flat timing of
top-route-14 in both modes: func +16.2 / +233.3 ps setup and +28.3 / +10.1 ps hold, shift
+2,847.4 / +3,410.3 ps setup and the func mode's hold, slow / fast; every partition boundary at
least +59.2 ps setup slow and +54.3 ps hold fast. The clock targets on it: taps 3.6 / 2.3 ps
apart, latest late arrival 576.05 / 363.83 ps, skew 53.6 / 38.6 ps.

Flat timing also counts the endpoints that no clock times in each mode and corner now. The timer
lists unread input bits among them (apb_paddr[1:0] and unused post_data and hdr_data bits, 48 in
all), which the count leaves out; every summary of top-route-14 has 0.

Open: the guard is set from the two reference shifts seen, and a later layout may pick registers
further apart; flat timing is the check that would show it.
