handoff-1: report excerpts for the hand-off of top-route-13
===========================================================

The hand-off's clock and timing figures come from two reports of the routed levels top-route-13,
bank-route-8 and delivery-route-7, built from the RTL and scripts of commit 9dca40a. The excerpts
below are a few lines of each. The full reports are build outputs and are not kept.

H-tree tap arrivals
-------------------

``make route-tme_top`` writes ``build/tme_top/flow/reports/htree_taps_6_final.txt`` in its final
stage (``flow/final.tcl``), on the extracted parasitics of the tree that ``flow/htree.tcl``
built. Each line gives a tap's early and late arrival from ``clk`` with the 5% derates, and their
mean. The spread is taken over the means of the six taps::

    tap            corner  early_ps   late_ps   mean_ps
    u_bank0/clk    slow       182.0     207.6     194.8
    u_bank1/clk    slow       181.0     206.5     193.7
    u_bank2/clk    slow       184.4     210.2     197.3
    u_bank3/clk    slow       183.7     209.5     196.6
    u_delivery/clk slow       182.3     208.1     195.2
    htree_top/Y    slow       185.7     212.0     198.9
    tap_spread_slow_ps 5.1
    top_registers_slow_ps min 467.3 mean 481.6 max 499.1
    u_bank0/clk    fast       116.6     132.8     124.7
    u_bank1/clk    fast       115.6     131.7     123.6
    u_bank2/clk    fast       118.2     134.7     126.5
    u_bank3/clk    fast       117.6     134.0     125.8
    u_delivery/clk fast       117.0     133.4     125.2
    htree_top/Y    fast       117.5     133.9     125.7
    tap_spread_fast_ps 2.8
    top_registers_fast_ps min 290.4 mean 301.9 max 320.5

The limit on the spread is 20 ps at both corners. The last line of each corner is the arrival at
the top's own registers, behind the sixth leaf.

Flat timing
-----------

``make flat-timing`` runs ``scripts/flat_timing.tcl`` once for each corner on the final netlists
of the three levels, with the top's parasitics and each partition instance's own, under the top's
``func`` constraints and derates. Its summaries ``build/flat/flat_slow.txt`` and
``build/flat/flat_fast.txt`` hold the worst setup and hold slack, the worst hold slack into and
out of each partition and the spread of register arrivals. The lines of the whole design, of the
paths into ``u_delivery`` (the least of the ten partition boundaries) and of the arrivals are::

    corner slow
    setup_wns_ps 6.3 u_delivery/u_staging.input_data[202]$_DFF_P_/D
    hold_wns_ps 26.9 u_wildcard.u_return.state[0]$_SDFFE_PP0P_/SI
    hold_u_delivery_in_ps 147.0 u_returns.dlv_flush$_SDFF_PP0_/QN -> u_delivery/u_queue.verdict_flush$_DFF_P_/D
    register_arrival_ps min 467.3 max 544.5 count 74650

    corner fast
    setup_wns_ps 212.7 u_ingress.post_stage_wild_set[0]$_DFF_P_/D
    hold_wns_ps 10.1 u_select.added_seq[25]$_DFF_P_/SI
    hold_u_delivery_in_ps 54.5 u_returns.dlv_flush$_SDFF_PP0_/QN -> u_delivery/u_queue.verdict_flush$_DFF_P_/D
    register_arrival_ps min 290.4 max 338.7 count 74650

The worst setup path at the slow corner, from ``build/flat/flat_slow_setup.txt``, starts at the
payload input ``pay_data[202]``::

    Startpoint: pay_data[202] (input port clocked by core_clk)
    Endpoint: u_delivery/u_staging.input_data[202]$_DFF_P_
    ...
            1404.68   data required time
            -1398.38   data arrival time
    ---------------------------------------------------------
               6.30   slack (MET)

The clock latency reports beside them (``flat_slow_latency.txt`` and ``flat_fast_latency.txt``)
give the latest late arrival, 581.50 ps at the slow corner and 360.99 ps at the fast one, both at
the clock pin of ``u_bank2/g_tag[3].u_sram.u_macro``. At the slow corner::

    Clock core_clk
    rise -> rise
        min     max
       0.00    0.00 source latency
     433.11         network latency u_admission.g_wild_group[6].count[5][1]$_SDFFE_PP0P_/CLK
             581.50 network latency u_bank2/g_tag[3].u_sram.u_macro/clk
    ---------------
     433.11  581.50 latency
             148.39 skew

That skew is the earliest early against the latest late arrival, so it holds the derates' own
spread. The skew target is read from the register arrivals midway between early and late (467.3
to 544.5 ps, 77.2 ps apart at the slow corner).

Check
-----

The clock target check ``scripts/check_clock_targets.tcl`` was run again on these reports with
the environment that ``make check-clock-targets`` gives it, by tclsh directly, so that make would
not rebuild flat timing in the build folder. It passed every item (``CHECK summary PASS 0
failed``), among them::

    CHECK tap_spread:slow PASS 5.1 ps between taps, limit 20.0 ps
    CHECK tap_spread:fast PASS 2.8 ps between taps, limit 20.0 ps
    CHECK insertion:slow PASS latest late arrival 581.50 ps, limit 600.0 ps
    CHECK skew:slow PASS registers arrive from 467.3 to 544.5 ps, 77.2 ps apart, limit 100 ps
    CHECK flat:fast:hold_wns PASS 10.1 ps, floor 0.0 ps

Flat timing was not run again for this record, and the ``shift`` mode has no flat run. The flat
figures rest on the kit's typical-only SRAM models with a 10% derate and are estimates.
