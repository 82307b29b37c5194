delivery-place-3: notification ports grouped on the south edge
===============================================================

The three runs place the same delivery netlist (6,508 um2 of cells, 11,656 registers). The
staging memories stand as a tower at the middle of the south edge, the even pair below the
odd one, with the write side facing west towards the payload ports and the read side facing
east towards the host write ports.

delivery-place-1 used the first outline (138.2 x 195.5 um), delivery-place-2 the 3:2
outline (148.6 x 181.4 um). On the wider outline the worst slack fell from -101.9 to
-400.0 ps. The failing paths start at the ready inputs, which the partition's constraints
give 300 ps inside, and end on wide register enables::

    unx_ready (in)                          arrival  672.4
    _41704_/Y (OR2x6)         (101, 101)             799.4
    load_slew8584/Y (BUFx12f) (112,   2)             915.8
    _41705_/Y (INVx11)        ( 36,  12)             974.5
    load_slew8602/Y (BUFx10)  ( 80, 101)            1191.5
    u_notify.unx_fields[90]$_DFFE_PP_/D  (103, 115) 1318.4   slack -377.1

``unx_ready`` and ``cpl_ready`` each advance a notification register of about 120 bits
through one OR gate, and those registers spread over 100 x 130 um between the queue at the
north and the pins. In delivery-place-2 the completion and notification pins were mixed on
both sides of the tower. delivery-place-3 puts completions west of the tower and
notifications east of it (``pin_sides`` with a stretch), which keeps each interface's pins
together, but the slack stays at -377 ps because the enable fan-out, not the pin order, sets
it. A register on the ready inputs (a two-entry output buffer in the notification unit) would
take the fan-out off the port path; delivery-place-5 shows what the floorplan can do instead.

.. list-table::
   :header-rows: 1

   * - Figure
     - delivery-place-1
     - delivery-place-2
     - delivery-place-3
   * - Outline (um)
     - 138.2 x 195.5
     - 148.6 x 181.4
     - 148.6 x 181.4
   * - Setup WNS (ps)
     - -101.9
     - -400.0
     - -377.1
   * - Setup TNS (ps)
     - -7,307
     - -38,288
     - -40,863
   * - Overflow (gcells)
     - 0
     - 0
     - 0
   * - Utilization
     - 54.2%
     - 54.1%
     - 54.2%

The spread between the first two runs on one netlist shows how loosely these enables are
placed; the comparison of outlines is therefore not read from it. Clock tree, routing, hold
at the fast corner and DRC were not run.
