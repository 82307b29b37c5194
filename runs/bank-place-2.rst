bank-place-2: descriptor memories moved beside the ports
=========================================================

Both runs place the synthesized match bank through detailed placement with the flow in
``flow/`` and the functional constraints, and report at the slow corner with the constraints'
5% derates, 10% on the memories and 30 ps of setup uncertainty, on ideal clocks with
placement parasitics. The two netlists differ by one synthesis of the same RTL (7,319 and
7,242 um2 of cells).

In bank-place-1 the second descriptor memory stood back to back with the lower tag memory
of the inner column. Its top edge left a band of 13 um between it and the upper tag memory,
and all routes from the compare logic to the select logic and the ports had to pass through
it. The trial global route overflowed in 66 gcells, all at x 94 to 99 um and y 75 to 98 um,
the mouth of that band::

    violation type: Horizontal congestion
        comment: capacity:25 usage:27 congestion:2
        bbox = (94.0500, 96.9000) - (94.6200, 97.4700) on Layer -

The worst path ran from the lookup set register beside the ports to the write enable of the
tag memory at the west edge, 17 cells and about 340 ps of wire buffering::

    lookup_set[4]$_DFF_P_/QN ... load_slew9595/Y (BUFx2) 120.8 ... rebuffer4275/Y (INVx1) 118.8
    ... g_tag[0].u_sram.u_macro/we_in      arrival 1057.3   required 920.0   slack -137.3

In bank-place-2 both descriptor memories stand at the south edge by the ports, facing each
other across 24 um of select logic (``select_gap``), so the band between the tag columns
stays open to the east.

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-place-1
     - bank-place-2
   * - Setup WNS (ps)
     - -137.3
     - -156.1
   * - Setup TNS (ps)
     - -10,805
     - -6,624
   * - Overflow (gcells)
     - 66
     - 0
   * - Utilization
     - 53.9%
     - 54.0%
   * - SLVT share of cells
     - 10.2%
     - 9.2%

The write enable path left the list. The worst paths of bank-place-2 have all their cells
within 10 um of each other, so they are set by logic depth rather than by wire: the tag
memory read (240 ps with the derate) followed by the word multiplexer, the SEC-DED decode and
the 72-bit key compare into ``u_lookup.s3_match`` (-156 ps, 8 endpoints), and the
read-modify-write unit's decode, age compare and merge from ``u_rmw.raw_q`` into
``u_rmw.new_q`` (-79 ps, 225 endpoints). These need pipeline changes in the RTL. Clock tree,
routing, hold at the fast corner and DRC were not run.
