top-place-5: ingress registers fenced by their pins, not kept
=============================================================

The top's header and posting ports lie on the south edge, and the logic that takes their
registers (hash, admission, dispatch) lies in the top region, 200 to 300 um north, past the
delivery partition. In top-place-3 and top-place-4 the placer put the ingress registers in
the top region, next to that logic, so the input paths from the pins carry the wire::

    post_valid (in)                                           503.2
    rebuffer1863/Y            (265,  10)                      552.5
    load_slew13342/Y          (196, 215)                      821.0
    _057319_/Y (AND4x2)       (268, 253)                      917.3
    u_ingress.now_seq[33]$_SDFFE_PP0P_/D  (270, 311)         1179.6   slack -235.1

The accept (valid, registered ready and both raw resets) then enables about 300 ingress
registers and the 46-bit sequence increment, all behind that wire.

top-place-5 fenced every register that a ``hdr_`` or ``post_`` input reaches through at most
three cells (372 registers) into the south strip below the pins. The input paths then met,
and the crossing moved behind the registers, where the key hash and the admission decision
also sit: the worst slack fell to -422.5 ps and the TNS to -225 ns. The fence was taken out
again.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-3
     - top-place-4
     - top-place-5
   * - Partition views
     - bank-place-5, delivery-place-3
     - bank-place-6, delivery-place-4
     - bank-place-6, delivery-place-4
   * - Ingress registers
     - placed freely
     - placed freely
     - fenced in the strip
   * - Setup WNS (ps)
     - -221.9
     - -235.1
     - -422.5
   * - Setup TNS (ps)
     - -10,078
     - -53,313
     - -225,152
   * - SLVT share of the top's cells
     - 7.2%
     - 5.2%
     - 6.6%

Neither placement gives the crossing a cycle of its own: the RTL has logic on both sides of
the ingress register (accept gating and the sequence increment before it, hash and admission
after it). A register that captures the port unconditionally at the strip, with the crossing
in the next cycle and little logic behind it, is needed in the RTL. The views of top-place-4
were written without the constraints' driving cells, as the views for the top must be, so its
figures and those of top-place-3 differ in the partitions' pin timing as well. All three runs
lack the APB chain (no register on the APB clock in this top netlist).
