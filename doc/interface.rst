Greeneye-TME interface
======================

This document specifies what is seen at the ports and registers of ``tme_top``. The matching and
ordering rules that decide each outcome are given in :doc:`specification`.

Every streaming interface uses a valid/ready handshake. A transfer takes place at a rising edge of
``clk`` at which both ``valid`` and ``ready`` are 1. Once ``valid`` is asserted it stays asserted,
with stable data, until the transfer. The engine obeys this on its outputs and assumes it on its
inputs. Every bus is numbered LSB first, and byte *i* of a bus is bits 8i+7 to 8i.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 GHz.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion.
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous assertion.
   * - ``post_valid``, ``post_ready``
     - in, out
     - 1
     - Posting handshake.
   * - ``post_data``
     - in
     - 256
     - Posting (see Posting).
   * - ``hdr_valid``, ``hdr_ready``
     - in, out
     - 1
     - Header handshake.
   * - ``hdr_data``
     - in
     - 128
     - Header (see Header).
   * - ``pay_valid``, ``pay_ready``
     - in, out
     - 1
     - Payload flit handshake.
   * - ``pay_last``
     - in
     - 1
     - Last flit of a message.
   * - ``pay_data``
     - in
     - 512
     - Payload flit, message byte 0 in bits 7:0.
   * - ``unx_valid``, ``unx_ready``
     - out, in
     - 1
     - Unexpected notification handshake.
   * - ``unx_data``
     - out
     - 128
     - Unexpected notification (see Unexpected notification).
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 1
     - Completion handshake.
   * - ``cpl_data``
     - out
     - 128
     - Completion (see Completion).
   * - ``hwr_valid``, ``hwr_ready``
     - out, in
     - 1
     - Host write handshake, one beat a transfer.
   * - ``hwr_last``
     - out
     - 1
     - Last beat of a message.
   * - ``hwr_addr``
     - out
     - 64
     - Line address of the beat, 64-byte aligned (bits 5:0 are 0).
   * - ``hwr_strb``
     - out
     - 64
     - Byte strobes, bit i for byte i of ``hwr_data``.
   * - ``hwr_data``
     - out
     - 512
     - Write data.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB control, synchronous to ``pclk``.
   * - ``apb_paddr``
     - in
     - 12
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - Read data.
   * - ``apb_pready``
     - out
     - 1
     - 1 in an access phase while the APB domain is out of reset, except while a second OVF_CLEAR
       or INJ_GO write waits (see APB registers). Outside an access phase its value is free.
   * - ``apb_pslverr``
     - out
     - 1
     - 1 for an access to an unmapped address.
   * - ``apb_irq``
     - out
     - 1
     - Interrupt, level, in the APB domain.
   * - ``scan_en``
     - in
     - 1
     - Scan enable, 0 in functional operation.
   * - ``scan_in``
     - in
     - 25
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 25
     - Scan chain outputs, 0 until the chains are stitched. Bits 19:0, the partitions' chains,
       are 0 while ``scan_en`` is 0.

Posting
-------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Description
   * - 31:0
     - tag
     - Key: message tag.
   * - 55:32
     - source
     - Key: source rank.
   * - 71:56
     - context
     - Key: communication context.
   * - 72
     - src_any
     - Source wildcard. The posting matches any source.
   * - 73
     - tag_any
     - Tag wildcard. The posting matches any tag.
   * - 89:74
     - unexpected count
     - The host's count of unexpected notifications taken into its matching since the release of
       the core reset, modulo 2^16, when it checks the receive against its unexpected list (see
       the specification's Unexpected count).
   * - 127:90
     - reserved
     - Written as 0, ignored.
   * - 191:128
     - address
     - Buffer byte address.
   * - 223:192
     - length
     - Buffer length in bytes.
   * - 255:224
     - cookie
     - Returned unchanged in the completion.

A posting with ``src_any`` or ``tag_any`` set is stored in the wildcard table, which holds two
postings for each of its 64 sets. Any other posting is stored in the bank and set chosen by the
key's hash, which hold ``WAYS`` = 8 postings a set. ``post_ready`` is 0 in the cycle after every
accepted posting, so postings are accepted at least two cycles apart.

Header
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Description
   * - 71:0
     - key
     - Tag, source and context, laid out as in the posting.
   * - 95:72
     - length
     - Message length in bytes.
   * - 119:96
     - message id
     - Returned in the completion or the notification.
   * - 127:120
     - reserved
     - Ignored.

Payload flits
-------------

A message of length L has N = ceil(L/64) flits, and its last flit has ``pay_last`` set. A message of
length 0 has no flit. Flits arrive in header order, all flits of one message before the first flit
of the next. Byte k of the message is byte (k mod 64) of flit floor(k/64). Bytes of the last flit
beyond the message length are ignored. Flits may be presented before or after their header.

Matched and unexpected messages take their flits from the payload stream. Returned postings take
none. A message ends at the first of its N-th flit and a flit with ``pay_last`` = 1. A disagreement
between ``pay_last`` and the length is a length error, and it is handled as follows.

* ``pay_last`` early, on flit k < N - 1. The message ends at flit k. Flits 0 to k are written as
  full 64-byte flits, within the buffer length. The completion has status 2 and reports
  min(64(k + 1), delivered length) bytes written. The next flit belongs to the next message.
* ``pay_last`` missing on flit N - 1. The N flits are written as the length says, and the
  completion has status 2 with the delivered length as bytes written. Every further flit is then
  dropped up to and including the next flit with ``pay_last`` = 1, and the next message starts
  after it.

A length error also counts once in the length-error event of IRQ_STATUS. Flits sent for a message
of length 0 are not detected and are taken as the next message's flits.

The delivery partition stages flits that arrive ahead of their verdict. It accepts 130 flits (128
in its staging memory and 2 in its prefetch) before ``pay_ready`` falls while no verdict arrives.

Host writes
-----------

A matched message with buffer address A and buffer length B delivers L' = min(L, B) bytes, where a
buffer length of 2^24 or more counts as 2^24 - 1. Its host writes cover the W bytes written, W = L'
unless a length error ended the message early. Message byte k goes to address A + k. The beats
cover the lines floor(A/64) to floor((A + W - 1)/64) in increasing order, so a buffer that is not
64-byte aligned gets one extra beat when the last flit spills over a line. The first beat's strobes
start at byte A mod 64, the last beat's strobes end at byte (A + W - 1) mod 64, and every beat
between has all 64 strobes set. Data bytes outside ``hwr_strb`` are unspecified. Address arithmetic
wraps modulo 2^64. ``hwr_last`` marks the message's last beat. A message that writes no byte has no
host write. While ``hwr_valid`` is 0, ``hwr_last`` and ``hwr_strb`` are 0.

When L > B the message is truncated. The completion has status 1 and reports L' bytes written, and
the flits past the delivered bytes are read and dropped. A buffer length of 0 gives no host write,
status 1 and 0 bytes.

An unexpected message whose payload is written to the ring takes ceil(L/64) consecutive ring lines
from the write pointer. Line n is at address ``base + 64 * (n mod size)``, so a message can wrap
from the end of the ring to its base. A ring line carries its flit unrotated. Every line has all 64
strobes set except line N - 1, which has strobes for bytes 0 to (L - 1) mod 64.

Host writes leave in message order. The beats of one message are not interleaved with those of
another.

Unexpected-payload ring
-----------------------

The ring is described by its base (64-byte aligned), its size in 64-byte lines (a power of two
from 1 to 2^20), the engine's write pointer and the host's read pointer. Both pointers count lines,
are 32 bits wide and run freely, and are compared modulo 2^32. The lines from the read pointer up
to the write pointer hold notified messages that the host has not yet read.

Ring space is reserved when the engine takes an unexpected verdict at the head of its verdict
queue, in verdict order and against the read pointer that the core holds at that time. A message of L bytes is reserved
only if all its lines fit (used + ceil(L/64) <= size), where used counts every reserved line, also
the lines of messages whose notification has not been issued. The write pointer in RING_WRPTR advances by
the reserved lines when the message's notification is issued, not at the reservation. A message
that does not fit, or arrives while the ring is disabled, is discarded whole (status 2 or 1), and
the write pointer is unchanged. A message of length 0 takes no line and gets status 0, also while
the ring is disabled or full.

A length error in a message whose ring space was reserved gives status 3. The write pointer still
advances by ceil(L/64) lines. Lines that were not received are not written, and flits received
beyond the N-th are dropped. A discard (status 1 or 2) takes precedence over a length error,
which still counts as a length-error event.

Every message is written with the ring enable, base and size under which its lines were reserved.
The core holds its own copy of these three fields for the ring and takes a new configuration only
while no message holds reserved lines. A change that arrives while lines are held waits until
that message has received its last flit, and meanwhile an unexpected message of nonzero length at
the head of the verdict queue waits too, with every verdict behind it. While ``STATUS.cfg_valid``
is 0 no lines are reserved, and an unexpected message taken then is discarded with status 1. The
read pointer is not part of the copy and is taken in every cycle.

Unexpected notification
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Description
   * - 71:0
     - key
     - The header's key.
   * - 95:72
     - length
     - The header's message length.
   * - 119:96
     - message id
     - The header's message id.
   * - 123:120
     - status
     - See below.
   * - 124
     - flush
     - 1 when the header was decided during a flush, or later while the overflow state that a
       flush set is still set. Such a header looked at no stored posting.
   * - 127:125
     - reserved
     - 0.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Status
     - Meaning
   * - 0
     - Payload written to the ring, or a message of length 0.
   * - 1
     - Payload discarded, ring disabled.
   * - 2
     - Payload discarded, ring full.
   * - 3
     - Length error. The payload, as far as it was received, is in the ring.

Completion
----------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Description
   * - 31:0
     - cookie
     - The posting's cookie.
   * - 55:32
     - message id
     - The header's message id. For a returned posting, bits 77:32 hold its sequence number
       instead, and bits 79:78 are 0.
   * - 79:56
     - bytes
     - Bytes written to the buffer.
   * - 83:80
     - status
     - See below.
   * - 127:84
     - reserved
     - 0.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Status
     - Meaning
   * - 0
     - Matched, payload delivered.
   * - 1
     - Matched, truncated. The message was longer than the buffer, and the first buffer-length
       bytes were written.
   * - 2
     - Matched, length error (``pay_last`` disagreed with the length). This status takes
       precedence over status 1.
   * - 3
     - Posting returned, overflow state (its set was full, the overflow state was already set, or
       a flush returned it).
   * - 4
     - Posting returned by a flush, aged (2^44 or more postings behind the current one).
   * - 5
     - Posting returned by a flush, uncorrectable ECC error in its entry. The sequence number
       field is 0.
   * - 6
     - End of a flush. Every return of the flush is ahead of this completion. Cookie and
       sequence number are 0, and it is not counted in ``RETURNED``.

Order of completions and notifications
--------------------------------------

Completions and unexpected notifications form one stream in verdict order, which is header order
with the returned postings merged in. A record is presented (its ``valid`` rises) only after every
record ahead of it in the stream was presented, and only after its own message's last host write
was accepted (``hwr_valid``, ``hwr_ready`` and ``hwr_last`` at one edge). A message without a host
write (length 0, returned, discarded, truncated to 0 bytes) needs none and is presented as soon as
its verdict reaches the head of the verdict queue. The two ports accept independently, so a
completion may be presented and accepted while an earlier notification still waits for
``unx_ready``, and the order of acceptance across the two ports is free.

A returned posting has its cookie, its sequence number and the status of its return. Its place
among the header records is free, and returns leave in any order among themselves, so the host
orders them by sequence number. The sequence number is 0 for the first posting accepted after the
core reset and rises by one for every accepted posting.

APB registers
-------------

All registers are 32 bits wide at byte addresses. ``apb_pready`` is 1 in an access phase while the
APB domain is out of reset, so accesses have no wait state, with one exception. An OVF_CLEAR write,
or an INJ_GO write with bit 0 set, while the previous request of the same kind has not yet crossed
to the core holds ``apb_pready`` at 0 until it has, and then completes. Outside an access phase the
value of ``apb_pready`` is free. An access to an address not listed
gives ``apb_pslverr`` = 1 and, for a read, ``apb_prdata`` = 0. A write to a read-only register is
ignored without an error, and a read of a write-only register returns 0.

.. list-table::
   :header-rows: 1
   :widths: 9 17 8 12 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x544D4501
     - Identification constant.
   * - 0x004
     - STATUS
     - RO
     - 0x0
     - 0 overflow, 1 clear_refused, 2 cfg_valid, 3 ring_full, 4 flushing.
   * - 0x008
     - OVF_CLEAR
     - WO
     - 0x0
     - 15:0 host's count of returned postings processed, modulo 2^16.
   * - 0x00C
     - RETURNED
     - RO
     - 0x0
     - 15:0 engine's count of postings returned (status 3, 4 and 5), modulo 2^16.
   * - 0x010
     - RING_BASE_LO
     - RW
     - 0x0
     - 31:6 ring base bits 31:6. Bits 5:0 read 0.
   * - 0x014
     - RING_BASE_HI
     - RW
     - 0x0
     - 31:0 ring base bits 63:32.
   * - 0x018
     - RING_CTRL
     - RW
     - 0x0
     - 0 enable, 12:8 size_log2 (size = 2^size_log2 lines).
   * - 0x01C
     - RING_RDPTR
     - RW
     - 0x0
     - Host read pointer in lines.
   * - 0x020
     - RING_WRPTR
     - RO
     - 0x0
     - Engine write pointer in lines.
   * - 0x030
     - CNT_HEADERS
     - RO
     - 0x0
     - Headers accepted.
   * - 0x034
     - CNT_MATCHED
     - RO
     - 0x0
     - Headers matched.
   * - 0x038
     - CNT_UNEXPECTED
     - RO
     - 0x0
     - Headers unmatched.
   * - 0x03C
     - CNT_POSTINGS
     - RO
     - 0x0
     - Postings accepted.
   * - 0x040
     - CNT_ECC_CORR
     - RO
     - 0x0
     - Corrected single-bit errors, each counted once (see ECC counters).
   * - 0x044
     - CNT_ECC_UNCORR
     - RO
     - 0x0
     - Entries returned with status 5, one count each.
   * - 0x048
     - CNT_DISCARD
     - RO
     - 0x0
     - Unexpected payloads discarded.
   * - 0x050
     - INJ_TARGET
     - RW
     - 0x0
     - 2:0 unit (0 to 3 bank, 4 wildcard), 13:8 set, 18:16 way (wildcard: bit 16 only).
   * - 0x054
     - INJ_BIT_A
     - RW
     - 0x0
     - 6:0 first codeword bit, 8 enable.
   * - 0x058
     - INJ_BIT_B
     - RW
     - 0x0
     - 6:0 second codeword bit, 8 enable.
   * - 0x05C
     - INJ_GO
     - WO
     - 0x0
     - Writing 1 to bit 0 injects once.
   * - 0x060
     - IRQ_STATUS
     - RW1C
     - 0x0
     - 0 overflow entered, 1 ECC corrected, 2 ECC uncorrected, 3 discard, 4 length error.
   * - 0x064
     - IRQ_ENABLE
     - RW
     - 0x0
     - Same bits as IRQ_STATUS.

Status and counters
~~~~~~~~~~~~~~~~~~~

The counters, STATUS, RETURNED and RING_WRPTR are kept in the core domain and reach the APB domain
as one bundle through a handshake that repeats continuously. A read returns the last bundle
received, so these registers lag the core by the time of one handshake. The counters are 32 bits
wide and wrap. ``STATUS.cfg_valid`` is 1 while the core holds a configuration copy.
``STATUS.clear_refused`` is updated by every OVF_CLEAR request that reaches the core. It is set
when the request is refused and cleared when a request is accepted. ``STATUS.ring_full`` is set by
the first unexpected payload discarded because the ring is full, and stays set until a core
reset.

After ``presetn`` the status registers read 0 until the first bundle arrives, and then show the
core's values, which ``presetn`` does not clear. After ``rst_n`` they show the cleared core values
once the next bundle arrives.

Configuration
~~~~~~~~~~~~~

RING_BASE_LO, RING_BASE_HI, RING_CTRL and RING_RDPTR are copied into the core through a
request/acknowledge handshake, which is sent again as soon as the previous copy is acknowledged.
A write takes effect in the core when the next copy arrives. The core replaces its copy whole, so
it never works from a mix of old and new fields. ``size_log2`` takes the values 0 to 20. The field
holds 5 bits and reads back what was written, but values 21 to 31 are reserved and are not
verified. The ring's base and size are changed only while the ring is disabled.

OVF_CLEAR and INJ_GO requests travel with the next configuration copy, one request of each kind at
a time. A request written while ``rst_n`` is low, or completed at one of the first three ``pclk``
edges after its release, is dropped. Configuration writes made while
``rst_n`` is low are kept in the APB domain and reach the core with the fresh copy after release.

Error injection
~~~~~~~~~~~~~~~

A write of 1 to bit 0 of INJ_GO sends one injection request to the unit, set and way held in
INJ_TARGET at the time of the write. The mask has a 1 at each enabled bit of INJ_BIT_A and
INJ_BIT_B. It is XORed into that way's stored 128-bit codeword (bits 127:120 are the check bits) by
one read-modify-write, without recomputing the check bits. One enabled bit gives a correctable
error and two give an uncorrectable error when the entry is next read by a lookup or the
scrubber. An injection into a way that holds no posting changes only stored bits that nothing
reads. For the wildcard unit (unit 4) only bit 16 of the way field is used. A posting takes the
lowest free way of its set, in a bank and in the wildcard table.

Injections reach the core at least one configuration copy apart, since a second INJ_GO waits until
the first has crossed. A bank or the wildcard unit keeps one injection waiting while another is
applied, so no injection is lost at that spacing. Whether an injection and a lookup or insert of
the same word meet in one cycle cannot be seen at the ports.

ECC counters
~~~~~~~~~~~~

CNT_ECC_CORR counts every single-bit error that the engine corrects in a bank or in the wildcard
table, once for each error. In a bank an error is counted when the corrected word is written
back, by a lookup's write-back or by the scrubber, and also when the entry that a lookup corrected
and held is consumed before its write-back, and when a flush returns an entry with the error. Two
corrected ways of one word count 2. An error corrected by a lookup and later by the scrubber counts
1. A correction that a lookup finds while its bank's 4 write-backs wait, none for the word, is left
to the scrubber, and is not counted if the entry is consumed before the scrubber writes it back.
A correction in a cycle with ``rst_n`` low is not counted. doc/bank.rst gives each case.

In the wildcard table an error is counted when its corrected word is kept for the memory: written
by the table's read-modify-write of that word, or held in the table's buffer of two words until
its write-back. A held word is never replaced before its write-back, so its errors count also when
the entry is consumed first or returned by a flush. Two corrected ways of one word count 2, and an
error corrected by a lookup and later by the scrubber counts 1. A correction that a lookup finds
while both buffered words wait for their write-backs, neither of them its own, is not kept. It is
left in the memory for the scrubber or a later lookup to correct and count, and is not counted if
the entry is consumed first.

Interrupt
~~~~~~~~~

An IRQ_STATUS bit is set in the APB domain when the matching event shows between two consecutive
received bundles: entry into the overflow state, or a change of the corrected-error,
uncorrected-error, discard or length-error count. The first bundle after either reset sets no
bit. Writing 1 to a bit clears it, and a cause that
arrives in the cycle of the clearing write stays set. ``apb_irq`` is 1 while any bit of IRQ_STATUS
and IRQ_ENABLE are both 1.

Resets at the ports
-------------------

``post_ready``, ``hdr_ready`` and ``pay_ready`` fall as soon as ``rst_n`` is asserted, through a
gate on the raw reset input, so no input port accepts a transfer at an edge at which ``rst_n`` is
low.

``presetn`` alone leaves the core running and closes the input ports through registers in the
``clk`` domain, so the neighbour and the engine see the same ``ready`` at every edge. Counting the
rising edges of ``clk`` from the first one after ``presetn`` falls, each port can still accept a
transfer up to the edge given in the table, and accepts none at a later edge while ``presetn`` is
low. Up to that edge its ``ready`` follows its usual rules and can also rise. The core processes a
transfer accepted at these edges like any other. Because ``presetn`` is asynchronous to ``clk``,
an assertion shortly before an edge may be seen only at the next one, which moves the count by one.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Port
     - Last edge that can take a transfer after ``presetn`` falls
   * - Header (``hdr_ready``) and payload (``pay_ready``)
     - 2
   * - Posting (``post_ready``)
     - 3

After both resets have been released the readies stay low until the core holds a configuration
copy, and they rise within 100 cycles of ``clk`` after the later release. A transfer presented in
the first cycle after a reset ends therefore waits until ``ready`` rises.

While ``rst_n`` is low, ``hwr_valid``, ``cpl_valid`` and ``unx_valid`` are 0 from the 17th cycle of
``clk`` on. A transfer completed on these ports before they fall counts as delivered, and a message
cut by the reset gets no further host write and no completion. ``presetn`` alone does not stop
them. An unexpected message accepted before ``presetn`` falls is handled with the configuration
that the core held when its ring space was reserved, the old one or the default one. Messages
accepted after it falls, at the edges above or after the readies return, use the default
configuration (ring disabled).

``apb_pready`` is 0 while ``presetn`` is low and for the three ``pclk`` edges that release the APB
domain's synchronizer. An APB access presented in that time waits, and completes in the first
cycle in which the APB domain is out of reset.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one entry, set, word, register or
port, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - A posting and a header accepted in the same cycle
     - The posting is ordered first, and the header can match it.
   * - A header accepted before a posting
     - The header cannot match the posting, even if its lookup takes place after the posting is
       stored.
   * - Two headers that match one stored posting
     - The header that is earlier in the stream consumes it. The later header consumes the next
       oldest matching posting, or leaves as unexpected. This holds for bank and wildcard postings
       and for headers in consecutive cycles.
   * - A bank posting and a wildcard posting that both match a header
     - The older by sequence number is consumed. The other stays stored for later headers.
   * - A consume and an insert in one set
     - Both take effect, and the new posting never takes the consumed posting's place in the age
       order. A consume by a header accepted in cycle *a* frees its place for postings accepted in
       cycle *a + 9* or later. A posting accepted earlier still finds the consumed posting counted.
       If that makes the set full, the posting is returned with status 3 and the overflow state is
       set. A posting and its matching header accepted in one cycle, any number of cycles after a
       consume in the same set, match each other.
   * - An entry returned by a bank or the wildcard unit and a posting to its set
     - The returned entry's place is freed when its return is sent to the delivery partition.
       A posting decided before that finds the place counted.
   * - Wildcard postings of one context more often than one every five cycles, each consumed by
       the next header
     - A posting keeps its place until nine cycles after its consuming header was accepted, so the
       third posting within that time finds the 2-way set full. It is returned with status 3 and
       the overflow state is set.
   * - A scrub, ECC write-back or error injection and an insert in one tag word
     - The read-modify-write unit takes them one at a time and holds the word from its read to its
       write, so both take effect. The insert is never lost, and a correction is never undone.
   * - An error injection and a lookup of the same entry
     - The order is free. The lookup sees the entry either before or after the injection.
   * - A verdict and its payload, in either order
     - The host writes and the completion are the same. Flits that arrive first are staged, and
       flits that arrive after the verdict pass straight through.
   * - A host write and its message's completion or notification
     - The completion or notification is presented at the earliest two cycles after the edge at
       which the message's last beat is transferred. The order between host writes of a later
       message and the completion of an earlier one is free.
   * - A returned posting and message completions
     - The return enters the completion stream after its posting was accepted. Its position
       relative to message completions is free.
   * - A completion presented while an earlier notification waits for ``unx_ready``
     - The completion is presented in stream order and may be accepted first. The two ports
       accept independently.
   * - A full set and a younger posting
     - The younger posting is returned with status 3, whatever its set and even if its set has room,
       and so is every later posting until an OVF_CLEAR is accepted.
   * - OVF_CLEAR and returns still queued in the engine
     - The clear is accepted only if its count equals the engine's count of returns decided so far,
       including returns still queued and a return decided in the same cycle. Otherwise it is
       refused, ``STATUS.clear_refused`` is set and the overflow state stays. The next accepted
       clear resets ``STATUS.clear_refused``. Postings accepted before the clear reaches the core
       are returned.
   * - A second OVF_CLEAR, or a second INJ_GO, while the first has not crossed to the core
     - The second write waits with ``apb_pready`` at 0 until the first has crossed, then
       completes. Both reach the core, in the order written.
   * - A write to RING_RDPTR and an unexpected message
     - The fit decision uses the core's copy. Whether a message decided while the write is crossing
       sees the old or the new pointer is free.
   * - An APB write while ``presetn`` is low
     - The write has no effect and waits with ``apb_pready`` at 0. If it is still presented when the
       APB domain leaves reset, it completes then and takes effect.
   * - An APB write while ``rst_n`` is low
     - A configuration write is stored in the APB domain and reaches the core with the fresh copy
       after release. An OVF_CLEAR or INJ_GO request written while ``rst_n`` is low, or completed
       at one of the first three ``pclk`` edges after its release, is dropped.
   * - A transfer on an input port at the edge where ``rst_n`` is asserted
     - The transfer does not take place, because ``ready`` falls with ``rst_n``. Under ``presetn``
       alone the ports accept transfers up to the edges given in Resets at the ports.
   * - A header while a pool drain is in progress
     - ``hdr_ready`` is 0 until the drain ends. The outcome of every header is unchanged.
   * - Headers every cycle whose lookups read the tag SRAM that a bank needs for an insert, an
       ECC write-back or an error injection
     - ``hdr_ready`` is 0 in one cycle in four for the holds, and in further cycles while the
       postings that the holds delayed are in flight and fill the pool's reserve (see Held entries
       and the pool, and Throughput, in :doc:`specification`), until the bank's writes are done.
       The outcome of every header is unchanged.
   * - Headers every cycle whose wildcard lookups read the wildcard unit's SRAM while a posting's
       entry write, a corrected wildcard word's write-back or an error injection waits for it
     - The unit's holds start once its oldest queued posting has waited 8 cycles for its entry
       word while three or more wildcard postings wait for theirs, or 32 cycles alone, and once a
       write-back or an injection has waited 8 cycles running. ``hdr_ready`` is then 0 in
       one cycle in four, and in two cycles in four while a posting beside a stored entry (which
       needs a read and then a write of its word) or an injection is served, until no posting's
       entry word, write-back or injection of the wildcard unit is left. Wildcard postings every
       fourth cycle then get through, and one match a cycle is missed: with headers rotating over
       six or eight occupied wildcard sets, 40 postings and 120 headers were accepted in 160 cycles
       with postings into empty sets, and 40 postings and 80 headers (500 headers per 1000 cycles)
       with postings beside stored entries, also over three sets (top bench, burst run,
       ``wildcard_rotation``, four-state simulator, seeds 1 to 3 and 5 to 8, 10c08b3). Where the
       lookups leave free cycles often enough that the queue stays below three waiting postings, no
       hold is raised: with headers over four occupied sets, two of them buffered, a posting every
       fourth cycle and one of them in four a wildcard posting, 1000 headers, 1000 flits and 250
       postings were accepted in 1000 cycles (burst run, ``wildcard_free_cycles``, the same runs).
       The outcome of every header is unchanged.
   * - A posting that crosses an unexpected header still in flight
     - The header, ahead of the posting, leaves as unexpected. If the posting would match that
       header, or more than 16 unexpected headers ahead of it are missing from its count, a flush
       starts at the posting's place: every stored posting, this one included, is returned, and
       every later header leaves as unexpected with bit 124 set until the host clears the overflow
       state. Otherwise the posting stays stored.
   * - A posting after a flush point in the stream
     - It is not compared. It is returned by the flush, or at admission.
   * - A flush request raised while a flush is in progress
     - Served by the flush in progress, up to two cycles after ``req_flush_valid``.
   * - OVF_CLEAR in the cycle of a flush point
     - Refused.
   * - An entry that ages out, or an uncorrectable error in an entry, and postings still stored
     - A flush starts ahead of the next header decided, or ahead of the header whose lookup found
       the error. Headers before the flush point match as usual, also the aged entry. Every
       stored posting is returned, with status 4, 5 or 3, and every later header leaves as
       unexpected with bit 124 set until the host clears the overflow state.
   * - A header during a flush
     - ``hdr_ready`` is 0 from the flush point until the flush ends, when every bank and the
       wildcard unit is done and the last return of the flush has been sent to the delivery
       partition. A unit can be done well after its last return, since it visits every set.
   * - OVF_CLEAR during a flush
     - Refused, whatever its count, and ``STATUS.clear_refused`` is set.
   * - An error injection during a flush
     - The injection waits until the flush ends and then takes effect. Of two injections that
       reach the core during one flush, only the second takes effect.

Host duties and open cases
--------------------------

The host keeps its own list of postings that the engine returned and of unexpected notifications.
It matches a new receive against its unexpected list before posting it, and matches every
unexpected notification against the postings that it holds. It counts every completion with
status 3, 4 or 5 and writes that count to OVF_CLEAR.

Every posting carries the host's count of unexpected notifications that it has accepted on
``unx_*`` since the core reset. The host also keeps the following rules. The message model
checks each of them except the wait for the status 6 completion, at the sizes given in Protocol
models in the specification. It did not show the wait to be needed, and the wait stays a duty
because it is safe.

* It takes notifications in the order received and returned postings in sequence order. A posting
  returned with status 5 carries sequence number 0, and the host places it by its cookie among
  the postings that it made.
* A notification with bit 124 set, and every notification behind it, waits until the host has
  received the completion with status 6 that ends the flush. Every return of that flush is ahead
  of it in the completion stream. The host then matches the waiting notifications against the
  postings that it holds, oldest first.
* A notification that arrives while a posting that the host made has neither completed nor
  returned, whose count does not include that notification and which could match it, waits until
  that posting completes or returns. Such a header is always ahead of the posting, so a flush
  starts and the posting returns.
* Before it makes a receive, the host matches everything that it can.
* While a notification waits, the host does not post a receive that could match it. It matches
  that receive once the notification is resolved.
* After a status 6 completion, or outside a flush once it has matched what it can, it writes
  OVF_CLEAR and then posts the returned postings that it still holds again, oldest first, ahead of
  any new receive.
* Sequence numbers are compared modulo 2^46.
* At a core reset the host drops its waiting notifications and held returns, as the engine drops
  its postings, and sets both of its counts to 0 when ``rst_n`` is released. Transfers accepted
  while ``rst_n`` is low are not counted. It writes 0 to RING_RDPTR while ``rst_n`` is low, since
  the write pointer restarts at 0.

The engine does not protect against the following case, which remains open.

* Wildcard postings of one context are returned with status 3 when they arrive more often than one
  every five cycles while headers consume them (see Requests that meet). The host spreads such
  postings over contexts or over time.
