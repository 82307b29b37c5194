bank-place-6: port buffers at the regular threshold
====================================================

``buffer_ports`` took the smallest usable buffer by default, ``BUFx3_ASAP7_75t_SL``, for
every port: 620 cells in the bank and 1,821 in the delivery partition, all at the lowest
threshold. The port paths carry the partition budgets of the constraints and do not need it,
so ``port_buffer`` now names ``BUFx4f_ASAP7_75t_R`` at every level.

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-place-5
     - bank-place-6
     - delivery-place-3
     - delivery-place-4
   * - Setup WNS (ps)
     - -45.3
     - -45.6
     - -377.1
     - -387.5
   * - Setup TNS (ps)
     - -430
     - -429
     - -40,863
     - -43,830
   * - SLVT share of cells
     - 9.7%
     - 8.5%
     - 8.3%
     - 4.6%
   * - Utilization
     - 54.1%
     - 54.1%
     - 54.2%
     - 54.4%

The worst slack moved by less than the run-to-run spread, and the SLVT share fell by 1.2 and
3.7 points. The delivery partition's slack is set by its ready inputs
(``delivery-place-3.rst``).
