faults-4: wildcard lookups over six or more occupied sets close the posting port
===============================================================================

Release 1.5 mends one RTL fault of releases 1.3 and 1.4. The wildcard table reads its entry SRAM
for a lookup only when the set holds a valid way with the header's key signature and the word is
neither in the table's two-word buffer nor in flight in its read pipeline. A tag-wildcard entry's
signature is its context's alone, so every header of such a context reads the word. Headers that
rotate every cycle over more occupied sets than the buffer and the read pipeline hold (six or more
in the case below) read the SRAM in every cycle. A posting's write takes only a cycle without a
lookup read, and release 1.4's lookup hold counted only refused write-backs, so nothing bounded
the wait of a posting's write. The table's insert queue filled, the top's wildcard credit fell
below 3, and ``post_ready`` stayed 0 while the headers ran, for bank postings too, since they share
the port.

Fix (0dbccb7, e7c90fd). The table counts the cycles in which any access that needs its entry port
waits: a write-back (for any reason, as in release 1.4), a posting's entry write or the read that
comes before it, and an injection's write or read. At the 8th in a row it raises ``lookup_hold``, and
from then on in every fourth cycle, on one phase of a two-bit count from reset, until the table is
idle: no posting's entry word left to write, no write-back, no injection and no read-modify-write
under way. The top keeps ``hdr_ready`` at 0 a cycle after each hold (unchanged), so stage 1 is
empty 4 cycles after it and the waiting access takes that cycle. A write-back refused while the
holds run goes ahead of postings' writes until it is written, so release 1.4's write-back hold
stands. The count rule of releases 1.3 and 1.4 is unchanged. A scrub read asks for no hold, as in
the banks. The cost is one header cycle in four while the holds run.

The banks leave reset two cycles after the table (the top's partition reset register and each
bank's own), so with the count starting at 0 the table's holds fell two cycles off the banks', and
where both held, two header cycles in four would have been lost. e7c90fd starts the count at 2. A
probe of the burst run (a display at the top of each hold's cycle modulo 4, not committed) found
the banks' 58 holds on one phase and the table's 147 on the phase two later before e7c90fd, and
all of them on one phase after it.

A first form, not committed, ended the holds when the insert queue was empty. The queue holds a
posting until its descriptor is written as well, so in the first round of ``count_wildcard_waiting``
the holds went on after the write-backs were done, and that round took 120 headers in its window
where release 1.4 took 160. The committed form ends them when no entry word is left to write.

.. list-table:: Tests and their results (four-state simulator)
   :header-rows: 1
   :widths: 40 30 30

   * - Case (top bench, 51afcbd)
     - Release 1.4 (RTL of b9b3bc1)
     - Release 1.5 (e7c90fd)
   * - Burst run, ``wildcard_rotation`` with n = 6: n + 2 sets hold a tag-wildcard posting each; a
       header of the first context, one of the second, then one a cycle over the other n, 240 in
       all, each missing; tag-wildcard postings to empty sets every fourth cycle from the first
       header
     - 0 postings and 160 headers in the 160 cycles from the 40th after the first header,
       ``post_ready`` 0 throughout
     - 40 postings and 120 headers
   * - The same with n = 8
     - 0 postings and 160 headers
     - 40 postings and 120 headers
   * - Verdict of the burst run
     - ``BENCH FAIL``, 2 errors
     - ``BENCH PASS``
   * - ``+test=wildcard_rotation +rotation_sets=3`` (alone)
     - 40 postings, 160 headers
     - 40 postings, 160 headers
   * - ``+rotation_sets=5`` / ``12`` (alone)
     - not run
     - 40 postings, 160 headers / 40 postings, 120 headers
   * - ``count_wildcard_waiting``, three rounds
     - 40 postings each; 160, 160, 160 headers
     - 40 postings each; 159, 160, 160 headers (158, 160, 160 on 0dbccb7)

The run on release 1.4 used a copy of b9b3bc1 with the bench file of 51afcbd. On 0dbccb7 and on
e7c90fd all twelve runs of the top's design file pass in the four-state simulator, and the sign-off
command's bench check (``signoff run signoff/tme_top.toml --only bench``, its own simulator) passed
16 of 16 items on each. The wildcard unit bench (tb/unit/tme_wildcard_tb.sv, default run) passed in
the four-state simulator on each, run by hand; it does not follow the hold. Each header's outcome is
checked by the bench's scoreboard in every case above, and every posting of the new case is matched
by a header of its own source after the stream.

The holds weakened one older case: the burst run's wildcard drain case, which caught control
mutant 105 (``rtl/tme_wildcard_queue.sv:224``) on release 1.4 because about six postings waited in
the insert queue until the headers ended, no longer gathers them, and the mutant survived the
release run (runs/signoff-12.rst). 0a2babe adds rounds that gather them again.

Where else a write waits for the lookups. Read, not tested: the wildcard table's descriptor SRAM
serves header reads first, then return cookies, then queued descriptor writes. A header reads a
descriptor only for a full-key wildcard hit, and a hit is consumed or loses to an older bank
posting that is consumed, so such reads in every cycle last only while postings keep coming at one
a cycle, which the posting rate does not allow. The scrubber's and the flush walk's reads wait for
cycles without lookups and without writes; a flush keeps ``hdr_ready`` at 0, and a scrub read that
waits only delays the scrub. The banks' accesses have their own holds (doc/bank.rst, Lookup hold).

Unmet. The round ``+test=count_wildcard_waiting +waiting_errors=0 +waiting_sets=3`` still fails in
the four-state simulator with 6 errors on 0dbccb7 and on e7c90fd, for the cause given in
runs/faults-3.rst; the RTL is unchanged for it.
