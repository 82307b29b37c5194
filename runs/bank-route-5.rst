bank-route-5: the bank with the two-set buffer, from a make run
================================================================

bank-route-5 is the bank on the RTL of commit a7a58cc, whose lookup holds the last two sets read
and reserves the descriptor SRAM only for keys equal or one bit off. The change added 6,700
cells (51,505 against 44,806), so the partition is 10.4 um wider than in bank-route-4 (die
195.3 x 173.9 um against 184.9 x 173.9 um). It ran through ``make route-tme_bank`` at four and
six threads with the stage scripts of commit a6f7473, which keep a 4 um soft strip beyond each
memory's pin side; bank-route-3 had circled in its ECO at those pin corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-route-4
     - bank-route-5
   * - Netlist cells
     - 44,806
     - 51,505
   * - Setup WNS, final, slow / fast (ps)
     - +34.6 / +134.4
     - +39.1 / +159.3
   * - Hold WNS, final, slow / fast (ps)
     - +23.9 / +10.7
     - +27.3 / +10.0
   * - Mean register arrival, slow / fast (ps)
     - 293.5 / 179.3
     - 273.4 / 168.2
   * - Hold cells (share of cell area)
     - 0.88%
     - 1,028 (0.73%)
   * - Router markers after route and after the ECO
     - 0 / 0
     - 0 / 0
   * - Utilization, SLVT share
     - 54.5%, 5.8%
     - 54.5%, 3.3%

Global routing left no overflow. The fast-corner hold slack sits at the repair's 10 ps margin.
The same RTL run by hand through the same stage scripts (rows bank-place-10 and bank-route-5)
gave the same figures to the last digit, as did the delivery partition by make
(delivery-route-3) and by hand (delivery-place-6, delivery-route-4), so the stages repeat
exactly at a fixed thread count. The delivery partition placed at -110.0 ps with ideal clocks,
reached -31.3 ps after its tree and +1.0 ps routed. top-route-3 rebuilds the top around these two
partitions. Sign-off was not run on these databases.
