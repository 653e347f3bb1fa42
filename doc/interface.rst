==========================
Wellington-KVC interface
==========================

``kvc_slice`` stores one attention head's keys and values for 128 token slots. A vector of
128 BF16 channels is written as two 1024-bit beats and read back as two 1024-bit beats, with
most channels rounded to INT4 and the eight largest channels of the head kept exactly. This
document gives everything that can be seen at the ports and through the TAP. A testbench can
be written from it alone.

Ports
=====

All signals are active high unless the name ends in ``_n``. Everything except the TAP pins
is synchronous to the rising edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, sampled by ``clk`` through a synchronizer; the readies and ``rd_valid`` fall
       at the 4th rising edge after it falls, and the core logic is reset at the 5th
   * - ``tck``
     - in
     - 1
     - TAP clock, 50 MHz, asynchronous to ``clk``
   * - ``trst_n``
     - in
     - 1
     - TAP reset, asynchronous
   * - ``wr_valid``, ``wr_ready``
     - in, out
     - 1, 1
     - write port handshake
   * - ``wr_data``
     - in
     - 1024
     - 64 BF16 channels of one beat, or a configuration packet
   * - ``wr_slot``
     - in
     - 7
     - token slot
   * - ``wr_kind``
     - in
     - 1
     - 0 for a key, 1 for a value
   * - ``wr_beat``
     - in
     - 1
     - 0 for channels 0 to 63, 1 for channels 64 to 127
   * - ``wr_cfg``
     - in
     - 1
     - the beat is a configuration packet
   * - ``rd_req_valid``, ``rd_req_ready``
     - in, out
     - 1, 1
     - read request handshake
   * - ``rd_req_slot``, ``rd_req_kind``
     - in
     - 7, 1
     - the vector to read
   * - ``rd_valid``, ``rd_ready``
     - out, in
     - 1, 1
     - read response handshake
   * - ``rd_data``
     - out
     - 1024
     - 64 BF16 channels
   * - ``rd_beat``
     - out
     - 1
     - 0 for channels 0 to 63, 1 for channels 64 to 127
   * - ``pt_in_valid``, ``pt_in_data``
     - in
     - 1, 256
     - pass-through bus, west edge
   * - ``pt_out_valid``, ``pt_out_data``
     - out
     - 1, 256
     - pass-through bus, east edge
   * - ``tms``, ``tdi``
     - in
     - 1, 1
     - TAP inputs, sampled on the rising edge of ``tck``
   * - ``tdo``, ``tdo_en``
     - out
     - 1, 1
     - TAP output and its enable, changing on the falling edge of ``tck``
   * - ``test_mode``
     - in
     - 1
     - held low in functional use and during BIST
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, held low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains (``scan_out`` reads 0 in the RTL)

Channel ``c`` of a beat occupies ``data[16*l+15 : 16*l]`` with ``l = c mod 64``. A BF16 value has
the sign in bit 15, the biased exponent ``E`` in bits 14 to 7 and the mantissa ``m`` in bits
6 to 0.

Handshakes
==========

A transfer happens in a cycle in which valid and ready are both high at the rising edge of
``clk``. Payload inputs of the write and read ports are ignored while their valid is low and may
then be unknown. ``wr_ready`` and ``rd_req_ready`` come straight from flops and never depend on
valid in the same cycle. The slice never withdraws ``rd_valid`` or changes ``rd_data`` or
``rd_beat`` while ``rd_valid`` is high and ``rd_ready`` is low, except when the readies fall for a
core reset. The sender must likewise hold a write beat or a read request stable until it is taken.

Write port
==========

A vector is sent as beat 0 (``wr_beat`` = 0, channels 0 to 63) followed by beat 1
(``wr_beat`` = 1, channels 64 to 127), with the same ``wr_slot`` and ``wr_kind`` and no other
write transfer between them. Idle cycles between the two beats are allowed. The port has one
pending beat 0 for both kinds. The row that a
vector occupies is ``{wr_kind, wr_slot}``.

The slice handles 32 channels per cycle, so a beat occupies it for two cycles. ``wr_ready`` is
low in the cycle after every write transfer (data beat, dropped beat or configuration packet),
during a core reset and while BIST holds the ports, and is high otherwise. The port therefore
takes at most one beat every two cycles, or one vector every four.

Configuration packets
---------------------

A write transfer with ``wr_cfg`` = 1 is a configuration packet of one beat. ``wr_kind``
selects the kind whose registers it writes, and ``wr_slot`` and ``wr_beat`` are ignored.

.. list-table::
   :header-rows: 1

   * - field
     - bits of ``wr_data``
     - reset value
     - meaning
   * - decay
     - 14:0
     - 16
     - subtracted from each statistic of the kind at every update
   * - outlier count
     - 19:16
     - 8
     - how many of the eight selected channels are outliers; 9 to 15 read as 8
   * - reserved
     - 15, 1023:20
     - 
     - ignored, write 0

A packet takes effect for every data beat that follows it on the port. A packet may only come
between vectors.

Protocol errors
---------------

Each error sets a sticky flag, which can be read through the TAP (USER_BIST bits 21 to 19)
and is cleared only by a core reset.

.. list-table::
   :header-rows: 1

   * - case
     - flag
     - outcome
   * - beat 1 with no beat 0 pending
     - lone beat 1
     - the beat is dropped: no statistics update, no selection step, no write
   * - beat 1 whose slot or kind differs from the pending beat 0
     - lone beat 1 and orphan beat 0
     - the beat is dropped and the pending beat 0 is abandoned
   * - beat 0 while a beat 0 is pending
     - orphan beat 0
     - the pending beat 0 is abandoned; the new beat 0 is taken as usual
   * - configuration packet while a beat 0 is pending
     - configuration between beats
     - the pending beat 0 is abandoned; the packet is applied

An abandoned beat 0 has updated its statistics and stepped the selection (below), but its row
is never written, so the row keeps its old vector. A beat 0 pending when BIST starts is not
abandoned: its beat 1 is taken after BIST.

Statistics and outlier selection
--------------------------------

Every data beat that is taken (each beat 0, and each beat 1 that matches its beat 0) updates
the statistic of its 64 channels for its kind:

``stat = max(mag(x), max(stat - decay, 0))``

where ``mag(x)`` is bits 14 to 0 of the BF16 value, read as an unsigned number, with two
exceptions: a zero or subnormal value (``E`` = 0) counts as 0, and an Inf or NaN (``E`` = 255)
counts as ``0x7F7F``, the largest finite magnitude. Statistics reset to 0.

The top-8 selection of a kind starts after every 64th completed vector of that kind (a vector
completes when its beat 1 is taken). From the next data beat of that kind on, each data beat
taken is one step of the scan. Step ``s`` (0 to 63) offers channels ``2s`` and ``2s+1`` to a
ranked list of eight, with their statistics as they stood before that beat's own update. The
list starts empty at step 0. A channel enters the list only if its statistic is strictly
greater than the eighth entry's, or the list is not yet full, so ties keep the lower channel,
and ``2s`` is offered before ``2s+1``. After step 63 the list becomes the kind's mask.

A vector takes its mask at its beat 0 and uses it for both beats. A new mask is used from the
first beat 0 of the kind taken after step 63, so a beat 0 that makes step 63 itself still
takes the old mask. Abandoned beat 0s step the scan of their own kind; dropped beats do not. With no protocol errors the scan covers vectors
``64n+64`` to ``64n+95`` and the new mask first applies to vector ``64n+96`` of the kind.

Entry ``j`` (0 to 7) of the mask is the channel of rank ``j``. It is valid when a selection has
completed since reset and ``j`` is less than the outlier count in force at the vector's beat
0. Until the first selection, and while the count is 0, no channel is an outlier.

Quantization
------------

Each group of 32 channels (``g`` = 0 to 3, channels ``32g`` to ``32g+31``) gets one scale, a
biased exponent. For each channel that is not a valid outlier of the vector, let ``E'`` be its
exponent with zero and subnormal inputs taken as 0 and Inf or NaN taken as 254 with ``m`` =
``0x7F`` (keeping the sign). Then

``scale = max(max(E') - 2, 1)``

where the maximum is taken over the group's non-outlier channels. The channel's code is
``q = sign * min(round(1.m * 2^(E' - scale)), 7)`` for ``E'`` > 0, and 0 for ``E'`` = 0, where
round is to nearest with ties to even. ``q`` is stored as a 4-bit two's complement code from
-7 to 7. A valid outlier channel stores code 0 and its exact BF16 value in the side store.

Read port
=========

A request names a row by ``rd_req_slot`` and ``rd_req_kind``. The slice answers each request
with beat 0 and then beat 1 on ``rd_valid``, in request order. Each beat carries 64 channels:

* a valid outlier channel of the stored vector returns its exact stored BF16 value;
* any other channel returns ``q * 2^(scale - 127)`` as BF16: +0 for ``q`` = 0, otherwise the
  exact product, which is always normal (the biased exponent lies between 1 and 254).

A row that was never written since BIST or power-up returns unknown data. With ``rd_ready``
held high the port accepts one request every four cycles and returns one beat every two
cycles. ``rd_req_ready`` is low when the slice's row buffer has no room for another request,
during a core reset and during BIST, and is high otherwise.

Read after write
----------------

A vector is written whole or not at all, and a read returns either the old or the new
vector of a row, never a mix. A read request accepted 4 or more cycles after the cycle in
which a vector's beat 1 was accepted returns that vector (or a later one). The limit in the
specification is 12 cycles.

Ordering on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a read of a row accepted 0 to 3 cycles after its beat 1
     - the old or the new vector, whole (a read accepted before beat 1 returns the old one)
   * - two vectors to the same row
     - the later one in port order stays
   * - a configuration packet against vectors in flight
     - vectors taken before the packet use the old values, those after it the new ones
   * - BIST start against traffic
     - both readies drop; taken vectors are written and taken read requests complete their
       macro reads before BIST starts; their responses are delivered; every stored row is
       undefined after BIST
   * - a TAP access against a core reset
     - the TAP shift completes normally; a capture during or after the reset returns "not
       run" once 3 ``tck`` cycles have passed after the core logic is reset
   * - a core reset against an unfinished vector
     - a vector whose first macro write happened completes its second write in the next
       cycle; a vector not yet written is dropped and its row keeps its old contents

Pass-through bus
================

``pt_out_valid`` and ``pt_out_data`` in cycle ``t+2`` equal ``pt_in_valid`` and ``pt_in_data`` in
cycle ``t``, exactly, whatever ``pt_in_valid``. The bus has no reset and no flow control, and
neither reset of the slice disturbs it.

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_n`` low
     - 4 ``clk`` cycles, with ``clk`` running
     - clears both pipelines, statistics, masks, the selection's vector counts and any scan in
       progress, configuration and error flags, drops taken
       requests and undelivered responses, ends a BIST run (the result then reads "not run");
       stored rows are kept, as are the TAP and the pass-through bus
   * - ``trst_n`` low
     - 1 ``tck`` cycle
     - puts the TAP in Test-Logic-Reset with IDCODE selected; a BIST run continues and its
       result can be read afterwards

``wr_ready`` and ``rd_req_ready`` fall one cycle before the core logic is reset and rise only
after it has left reset, so no transfer is taken while the logic behind the port is in reset.
Counted in rising ``clk`` edges, the readies go low at the 4th edge after ``rst_n`` falls and high
again at the 5th edge after it rises, so the last transfer before a reset can happen at the 4th
edge and the first after it at the 6th. ``rd_valid`` falls with the readies and stays low until
they return, so a response that has not been taken by the 4th edge is dropped. The first write
beat or read request can be taken in the first cycle in which the ready is high.

A core reset that begins before a vector's first macro write drops the vector. Counted from the
first rising ``clk`` edge that samples ``rst_n`` low, a vector whose beat 1 is accepted before
that edge is written, one accepted at it is written or dropped, and one accepted after it is
dropped.

At power-up ``trst_n`` must be low before ``rst_n`` is released, because the TAP's start request
is unknown until its reset and could otherwise start BIST. After that, both resets may be
asserted together and in any order. A BIST start is never repeated, and the resets act on it
as follows:

* a start requested while the core is in reset runs once the reset ends;
* a core reset during a run ends it, and the status then reads "not run";
* ``trst_n`` drops a start that the core has not yet taken, even one that has read "running"
  while the core was held in reset or its clock was stopped; a run that the core has started
  continues, and its result stays readable.

A start is pending from the Update-DR that accepts it until the core takes it, which needs ``clk``
running and the core out of reset. The TAP accepts it at the falling edge of ``tck`` in Update-DR,
and with ``clk`` running and the core out of reset both readies fall within 5 ``clk`` cycles after
that edge, whatever ``tck`` does afterwards. If TMS takes the TAP to Test-Logic-Reset while a start is
pending, the start is either taken exactly once or dropped, and no other outcome is allowed. This
release always takes it: Test-Logic-Reset clears the instruction but not the pending start, so BIST
runs once when the core is able to take it. In both outcomes the status reads "not run",
"running" or a whole result (pass, or fail with all its fields from one run), never a mix, and a
later start is accepted as usual once the status no longer reads "running".

Test access port
================

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The IR captures ``0101``. A new
instruction takes effect at the rising edge of ``tck`` that leaves Update-IR, before any
Capture-DR can use it, and USER_BIST acts at the falling edge in Update-DR.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0001
     - 32 bits, ``0x24B56001``; selected after reset
   * - USER_BIST
     - 1000
     - 24 bits, below
   * - BYPASS
     - 1111 and every other code
     - 1 bit, captures 0

Data and instructions shift in at ``tdi``, least significant bit first, and out at ``tdo``.
``tdo_en`` is high in Shift-IR and Shift-DR.

USER_BIST register
------------------

.. list-table::
   :header-rows: 1

   * - bits
     - on Capture-DR
     - on Update-DR
   * - 1:0
     - result: 0 not run, 1 running, 2 pass, 3 fail
     - ignored
   * - 5:2
     - failing macro: 0 to 7 dense banks D0 to D7, 8 scale, 9 outlier values, 10 outlier index
     - ignored
   * - 13:6
     - first failing address
     - ignored
   * - 15:14
     - background of the first failure
     - ignored
   * - 18:16
     - March element of the first failure (0 to 6)
     - ignored
   * - 19
     - lone beat 1 seen
     - ignored
   * - 20
     - orphan beat 0 seen
     - ignored
   * - 21
     - configuration between beats seen
     - ignored
   * - 22
     - 0
     - start code, with bits 23, 21 and 20
   * - 23
     - 0
     - start code, with bits 22 to 20

The failure fields are valid when the result is 3 and read 0 otherwise. A capture shows a change
in the core once 3 ``tck`` cycles have passed after it: a protocol flag after the transfer that
sets it, and a run's result after the 2nd ``clk`` edge after the readies rise.

Update-DR starts BIST only when bits 23 to 20 hold the start code ``1011`` and BIST is idle as
the TAP sees it at that Update-DR, with no run and no start in progress. Every other value only
reads the status. The TAP sees the core up to 3 ``tck`` cycles late, so a start that meets the end
of a run or a core reset may be taken or ignored, and it never runs twice.

Bits 23 to 20 are the last four bits shifted in, so a 24-bit scan of ``0xB00000`` starts BIST and
any scan whose last four bits are not ``1011`` does not. A constant fill of any length never starts
BIST, whether all zeros or all ones (an undriven ``tdi`` reads 1 by the standard's pull-up). Bits
23 and 22 capture 0, and a scan of one to three bits leaves one of them in bit 21 or 20, where the
code has 1s. A scan shorter than four bits, or Capture-DR straight to Exit1-DR and Update-DR,
therefore can't form the code, and the result and failure fields can be read any number of times.

Earlier releases
----------------

The USER_BIST fields and the Capture-DR values are the same in every release. The start rule and
the IDCODE are not:

.. list-table::
   :header-rows: 1

   * - release
     - Update-DR starts BIST when
     - IDCODE
   * - 1.0
     - bit 0 is 1
     - ``0x14B56001``
   * - 1.1 to 1.3
     - bit 23 is 1
     - ``0x14B56001``
   * - 1.4 and 1.5
     - bits 23 to 20 are ``1011``
     - ``0x24B56001``

Release 1.0 took the start from bit 0, which captures the low bit of the result, so every scan
there had to shift exactly 24 bits. Releases 1.1 to 1.3 start on any scan whose last bit is 1,
which includes a read with ``tdi`` undriven. The IDCODE's version field (bits 31 to 28) tells 1.4
and 1.5 apart from them. A 24-bit start word of ``0xB00001`` starts BIST on every release, and a
24-bit read of zeros is safe on all of them. The old start words ``0x800000`` and ``0x000001`` do
not start 1.4 or 1.5. Releases up to 1.4 take the start at the rising edge of ``tck`` that leaves
Update-DR, so a start there waits while ``tck`` is stopped in Update-DR. A pattern that clocks on
to Run-Test/Idle after the start scan starts every release.

Memory BIST
===========

BIST runs March C, ``{any(w0); up(r0,w1); up(r1,w0); any(r0); down(r0,w1); down(r1,w0);
any(r0)}``, with elements numbered 0 to 6, on all eleven macros at once, once for each of four
data backgrounds.

.. list-table::
   :header-rows: 1

   * - background
     - word written by w0 at address a
   * - 0, solid
     - all zeros
   * - 1, alternating bits
     - bit i = i mod 2 (``0xAAAA...``)
   * - 2, alternating pairs
     - bit i = (i / 2) mod 2 (``0xCCCC...``)
   * - 3, checkerboard
     - bit i = (i + a) mod 2

w1 writes the inverse. The run takes 4 x 11 x 256 = 11,264 macro cycles. Both readies stay low
from the start of BIST to its end, at most 11,999 cycles. The first failure recorded is the
earliest failing read; among macros failing on the same read, the lowest number.

BIST changes only the stored rows. Statistics, the selection in progress, masks, configuration,
protocol flags and a pending beat 0 are kept.

Scan
====

``test_mode`` high selects test: the TAP's asynchronous reset is held off and ``scan_out`` is
driven by the chains. With ``test_mode`` low, ``scan_out`` reads 0. In shift, ``test_mode`` and
``scan_en`` are high and ``clk`` and ``tck`` run in phase at 10 ns; ``scan_in``, ``scan_en`` and
``test_mode`` change only while the clocks are low and ``scan_out`` is read after the falling edge. While ``scan_en`` is high, no
macro sees a clock edge with ``ce_in`` or ``we_in`` high, so shifting never reads or writes an
SRAM. Capture (``scan_en`` low) accesses the macros as the scanned-in state says, as in functional
use. There are 16 chains, ordered by
placement, with falling-edge cells at the head of their chain. Every scan cell inverts, so a
bit's polarity at ``scan_out`` depends on its position. The stitch stage writes each chain's
cells in order, with their inversions and lockup latches, as the chain description.
