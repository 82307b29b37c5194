Delivery partition
==================

``tme_delivery`` takes the top's verdicts, one for every header in header order with the returned
postings merged in, and the payload flits from the die's payload port. It stages flits in four
64x256 SRAMs until their message's verdict reaches the head of its verdict queue, aligns them to
the buffer offset and issues host writes, completions and unexpected notifications. The record
formats and the rules for truncation, length errors and the unexpected-payload ring are those of
:doc:`interface`. This document gives what is seen at the partition's own ports, fully enough to
check the partition alone.

All ports are synchronous to ``clk`` and sampled at its rising edge. "Cycle *c*" is the clock
period that ends at edge *c*, and an input presented in cycle *c* is taken at edge *c*. Every
output comes from a register.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 62

   * - Port
     - Dir
     - Width
     - Meaning and cycle relation
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 GHz.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, synchronous. It is registered once inside, so the registers that
       it clears are cleared at the second edge that samples it low, and the partition leaves
       reset one cycle after the first edge that samples it high.
   * - ``scan_en``
     - in
     - 1
     - Scan enable, 0 in functional operation. It is also the test enable of every clock gate.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Scan chains, stitched after placement. ``scan_out`` is 0 in the RTL.
   * - ``pay_valid``, ``pay_ready``
     - in, out
     - 1
     - Payload flit handshake. A flit is taken at an edge at which ``pay_valid``, ``pay_ready``
       and ``cfg_valid`` are all 1.
   * - ``pay_last``, ``pay_data``
     - in
     - 1, 512
     - Last-flit mark and flit data, taken with the flit.
   * - ``hwr_valid``, ``hwr_ready``
     - out, in
     - 1
     - Host write handshake, one beat a transfer.
   * - ``hwr_last``, ``hwr_addr``, ``hwr_strb``, ``hwr_data``
     - out
     - 1, 64, 64, 512
     - Beat fields as in :doc:`interface`. ``hwr_addr`` bits 5:0 are 0, and ``hwr_last`` and
       ``hwr_strb`` are 0 while ``hwr_valid`` is 0.
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data``
     - out, in, out
     - 1, 1, 128
     - Completion handshake and record. Bits 127:84 are 0.
   * - ``unx_valid``, ``unx_ready``, ``unx_data``
     - out, in, out
     - 1, 1, 128
     - Unexpected notification handshake and record. Bits 127:125 are 0.
   * - ``dlv_valid``
     - in
     - 1
     - One verdict in each cycle in which it is 1. There is no ready. The sender keeps at most
       32 verdicts outstanding by the credits on ``dlv_credit``.
   * - ``dlv_kind``
     - in
     - 2
     - 0 matched, 1 unexpected, 2 returned posting. 3 is never sent.
   * - ``dlv_key``, ``dlv_length``, ``dlv_msg_id``
     - in
     - 72, 24, 24
     - The header's key, message length and message id. For a returned posting ``dlv_key``
       bits 45:0 carry its sequence number.
   * - ``dlv_desc``
     - in
     - 128
     - The posting's descriptor: buffer address in bits 63:0, buffer length in bits 95:64 and
       cookie in bits 127:96.
   * - ``dlv_status``
     - in
     - 4
     - Status of a returned posting, 3, 4 or 5, or 6 for the return that ends a flush, whose
       cookie and sequence number are 0.
   * - ``dlv_flush``
     - in
     - 1
     - With an unexpected verdict, the notification's flush bit (``unx_data[124]``).
   * - ``dlv_credit``
     - out
     - 1
     - One-cycle pulse for every verdict that leaves the head of the verdict queue.
   * - ``cfg_valid``
     - in
     - 1
     - 1 while the core holds a configuration copy. It gates the payload handshake and the
       ring reservation.
   * - ``cfg_ring_enable``, ``cfg_ring_base``, ``cfg_ring_size_log2``, ``cfg_ring_rdptr``
     - in
     - 1, 64, 5, 32
     - The core's copy of RING_CTRL, RING_BASE and RING_RDPTR. Base bits 5:0 are ignored.
   * - ``sts_ring_wrptr``
     - out
     - 32
     - The ring write pointer in lines (RING_WRPTR).
   * - ``sts_discard``
     - out
     - 1
     - One-cycle pulse for every unexpected payload discarded (status 1 or 2).
   * - ``sts_length_error``
     - out
     - 1
     - One-cycle pulse for every length error, in matched and unexpected messages alike.

Verdicts and credits
--------------------

Each kind of verdict reads only some of the verdict fields, and the partition ignores the rest.

.. list-table::
   :header-rows: 1
   :widths: 18 38 44

   * - ``dlv_kind``
     - Fields read
     - Record
   * - 0 matched
     - ``dlv_length``, ``dlv_msg_id``, ``dlv_desc``
     - Completion with cookie, message id, bytes written and status 0, 1 or 2.
   * - 1 unexpected
     - ``dlv_key``, ``dlv_length``, ``dlv_msg_id``, ``dlv_flush``
     - Notification with key, length, message id, ring status 0 to 3 and bit 124 equal to
       ``dlv_flush``.
   * - 2 returned
     - ``dlv_key[45:0]``, ``dlv_desc[127:96]``, ``dlv_status``
     - Completion with the cookie in bits 31:0, the sequence number in bits 77:32, bits 79:78 at
       0 and ``dlv_status`` in bits 83:80.

The sender starts with 32 credits after each core reset, spends one for each verdict and gets one
back for each pulse of ``dlv_credit``. The partition holds 32 verdicts at most, in a head register
and 31 queue entries, since every verdict leaves the verdict register in the cycle after it
arrives. ``make prove-delivery-queue`` proves that with 32 credits, even if a credit is spent in
the cycle of its pulse, the queue's read and write pointers stay within 0 to 30 and no entry is
written and read in the same cycle. A verdict leaves the head, and its credit pulses in the next
cycle, when the partition starts the message. An unexpected verdict that needs ring lines waits at
the head while the ring copy differs from the configuration and lines are held (see Ring
configuration), and every verdict behind it waits too.

Payload and host writes
-----------------------

Flits belong to the messages in verdict order, as :doc:`interface` gives under Payload flits.
Matched and unexpected messages take their flits, and returned postings take none. The partition
accepts 130 flits (128 in the staging SRAMs and two in its prefetch registers) before
``pay_ready`` falls while no verdict arrives. ``pay_ready`` is registered, and it is 0 during
reset and in the first cycle after it.

Host writes follow :doc:`interface` (Host writes, Unexpected-payload ring). Beats leave in message
order, one per cycle while ``hwr_ready`` is 1 and the flits are there. A message whose verdict and
flits are already waiting is written at one beat per cycle from its first beat, aligned or not,
and the next message's first beat follows its last beat in the next cycle. ``hwr_ready`` reaches
only the output register. The partition holds one more beat in a skid register, so ``hwr_valid``
stays 1 with stable fields until the transfer.

Completions and notifications
-----------------------------

Records form one stream in verdict order. A record is presented only after every earlier record
was presented, and a record whose message has a host write only after that message's last beat
was transferred (``hwr_valid``, ``hwr_ready`` and ``hwr_last`` at one edge), at the earliest two
cycles after that edge. Each of ``cpl_`` and ``unx_`` has an output register and a spare register
behind it. A record leaves the partition's record queue only while both spares are empty, so a
record that waits in a spare keeps every later record back on both ports. Once presented, a
record stays with stable data until its ready is seen.

``sts_ring_wrptr`` advances by a reserved message's ceil(L/64) lines at the edge at which its
notification leaves the record queue, which is the edge that raises ``unx_valid`` when the output
register is free. A discarded message leaves it unchanged.

Ring configuration
------------------

The ``cfg_`` inputs are registered once inside. The partition keeps its own copy of the ring
enable, base and size, and takes the registered configuration into it in every cycle in which no
message holds reserved ring lines. A message is reserved, written and given its ring status under
that copy. The read pointer is taken in every cycle. While ``cfg_valid`` is 0, flits are not
accepted and an unexpected message is discarded with status 1.

Latency
-------

These latencies hold with every ready at 1 and no earlier message in the partition. They are
checked by the unit bench's throughput case (``tb/unit/tme_delivery_unit_tb.sv``, ``+test=all``,
seeds 1 and 2).

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - From
     - To
   * - ``dlv_valid`` in cycle *c*, flits already staged
     - ``hwr_valid`` rises in cycle *c* + 4
   * - ``dlv_valid`` in cycle *c*
     - ``dlv_credit`` pulses in cycle *c* + 2
   * - Flit taken at edge *p*, its verdict already waiting
     - ``hwr_valid`` rises in cycle *p* + 6

Reset
-----

``rst_n`` clears every queue, pointer and counter of the partition, including ``sts_ring_wrptr``
and the ring copy's hold, and abandons messages in flight without a completion. After the second
edge at which ``rst_n`` is sampled low, ``pay_ready``, ``hwr_valid``, ``cpl_valid``,
``unx_valid``, ``dlv_credit``, ``sts_discard`` and ``sts_length_error`` are 0. After release the
sender again has 32 credits, and ``pay_ready`` rises no earlier than the second cycle.

Clock gating
------------

Registers that load together under one enable are clocked through ``tme_clock_gate``, with
``scan_en`` as its test enable, in 47 gates. No gated register samples a port: the verdict
register, the payload port register and the configuration registers run on the free clock. The
host-write skid and output registers and the completion and notification output and spare
registers load under ``hwr_ready``, ``cpl_ready`` and ``unx_ready`` and keep their enable
multiplexers. Gating changes no cycle at the ports.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Gated groups
   * - Verdict queue
     - Each of the 31 entries, the head register, the ring write pointer.
   * - Staging
     - The one-flit buffer, the prefetch head and second registers.
   * - Engine
     - The message context loaded from a verdict, the line and counters of the write burst, the
       flit count.
   * - Aligner
     - The rotate stage, the carry.
   * - Record queue
     - Each of the four entries, the published ring write pointer.
   * - Partition
     - The ring copy (enable, base, size and mask).
