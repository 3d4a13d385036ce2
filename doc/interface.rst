==================================
Lesath-NLEC interface description
==================================

This is what Lesath-NLEC does as seen at its ports and registers, given
exactly enough to verify the block from. Wherever two requests can meet on one
address or resource the outcome is stated, or the order is stated as free.
How the block is built is in the Lesath-NLEC specification.

Two depths of the delay buffer
==============================

The block comes at one of two depths of its transmit-symbol delay buffer,
``DELAY_SYMBOLS``:

.. list-table::
   :header-rows: 1

   * - Depth
     - Designs
     - Bulk delay D
     - BULK_DELAY
     - INFO[8]
   * - 256 symbol times
     - ``lesath_nlec`` (both grades), ``lesath_nlec_b``, ``lesath_nlec_square``
     - 16 to 240
     - [7:0]
     - 0
   * - 512 symbol times
     - ``lesath_nlec_d512``
     - 16 to 496
     - [8:0]
     - 1

Everything else in this description holds at both depths. Where a rule
names the depth, it is written as ``DELAY_SYMBOLS``.

Software reads INFO[8] before it writes BULK_DELAY, and never relies on a
refusal for a value wider than the register: the register keeps only its
own bits of the written value, so on a block of 256 symbol times a write of
300 (0x012C) keeps 0x2C = 44, which lies inside 16 to 240 and is accepted
with good status, and the window then sits 256 symbol times too close.

Clocks and cycles
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (``func``)
     - Period (``shift``)
     - Drives
   * - ``clk_core``
     - 1.0 ns
     - 10 ns
     - lanes, delay line, mailbox engine, all five macros
   * - ``clk_ring``
     - 8.0 ns
     - 10 ns
     - ring node and ring-side mailbox registers

The two clocks are asynchronous. Every rule below is stated in core cycles.
Edge k is the rising edge of ``clk_core`` that starts cycle k. A value that a
pin register samples at edge t is held in that register during cycle t.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Side
     - Port
     - Width
     - Dir
     - Timed against
     - Content
   * - west
     - ``fir_tx_valid``
     - 1
     - in
     - ``vclk_fir``
     - one transmit symbol time for all four pairs
   * - west
     - ``fir_tx_sym``
     - 16
     - in
     - ``vclk_fir``
     - pair p in bits [4p+3:4p], PAM16 code
   * - west
     - ``fir_rx_valid``
     - 1
     - in
     - ``vclk_fir``
     - one sample for all four pairs
   * - west
     - ``fir_rx_sample``
     - 64
     - in
     - ``vclk_fir``
     - pair p in bits [16p+15:16p]
   * - east
     - ``ffe_res_valid``
     - 1
     - out
     - ``vclk_ffe``
     - residuals valid
   * - east
     - ``ffe_res``
     - 64
     - out
     - ``vclk_ffe``
     - pair p in bits [16p+15:16p]
   * - north
     - ``ring_in_frame``, ``ring_in_data``
     - 1, 8
     - in
     - ``vclk_ring``
     - ring bytes from the upstream port
   * - north
     - ``ring_out_frame``, ``ring_out_data``
     - 1, 8
     - out
     - ``vclk_ring``
     - ring bytes to the downstream port
   * - south
     - ``clk_core``, ``clk_ring``
     - 1 each
     - in
     - 
     - clocks
   * - south
     - ``rst_core_n``, ``rst_ring_n``
     - 1 each
     - in
     - own clock
     - synchronous resets, active low
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 9, 9
     - in, in, out
     - 
     - chains 0 to 7 on ``clk_core``, chain 8 on ``clk_ring``

Every ``fir_`` input and every ``ffe_`` output is registered right at its pin,
and so are the ring pins on ``clk_ring``. The resets go to a pin register of
their own clock and from there to the domain's logic. The few flops that must
act at the very edge at which a reset is sampled (the ``fir_`` accept gate,
``ffe_res_valid``, ``ring_out_frame`` and the mailbox request) also take the
reset straight from its pin.

Symbols and samples
===================

Formats
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - transmit symbol
     - 4-bit PAM16 code k, level 2k-15 (so -15 to +15, odd)
   * - sample, residual, estimate
     - 16-bit two's complement
   * - product
     - level(a) x level(b), 9-bit signed (magnitude up to 225)
   * - weight
     - 14-bit signed
   * - table entry
     - 16-bit signed with 4 fraction bits below the sample LSB
   * - Volterra sum
     - sum of weight x product, 26 bits, scaled by 2^-10

Rounding is to nearest with ties up: add half an LSB of the result, then
shift right arithmetically. For one pair and one sample:

.. code-block:: text

   Tr = (T + 8) >>> 4                  table entry in sample LSBs
   V  = sum over k of w[k] * p[k]      exact, cannot overflow 26 bits
   Vr = (V + 512) >>> 10
   e  = sat16(Tr + Vr)                 estimate
   r  = sat16(x - e)                   residual

Tr lies within -2048 to 2048 and Vr within about -18,000 to 18,000 at ten
products, so neither rounding and not the estimate can overflow. The clamp on
e is therefore never active and is not built, and only the residual clamps.
``sat16`` clamps to -32768 .. 32767 and ``sat14`` to -8192 .. 8191.

Adaptation
----------

The residual sign s is +1 when r >= 0 (zero counts as positive) and -1
otherwise. A sample that updates changes its own table entry and every weight
of its pair:

.. code-block:: text

   T[index] = sat16(T[index] + s * 2^m_t)
   w[k]     = sat14(w[k] + s * (p[k] >>> m_w))

m_t and m_w are 3-bit fields (0 to 7) of the STEP register. Note that the
weight step is the shifted product with its sign then applied, so a product
of -1 with m_w = 1 steps by -s, not by 0.

A sample updates only when its lane is enabled and adaptation is enabled for
its lane, both as carried by the sample (see Mode changes). A disabled lane
neither subtracts nor adapts.

Table index
-----------

Each pair has a 512-entry table. The entry is indexed by the current symbol,
the top three bits of the previous symbol and the top two bits of the one
before:

.. code-block:: text

   index = {c0[3:0], c1[3:1], c2[3:2]}      c0 = window[0], c1 = window[1], c2 = window[2]

Symbol pairing
--------------

Symbols are numbered from 0 in the order in which they are accepted after a
core reset. The delay buffer keeps the last ``DELAY_SYMBOLS`` symbol times
(256 or 512) of all four pairs. Let N(t) be the number of the newest symbol accepted at or before edge
t. The sample accepted at edge t is matched with a window of six symbols of
its own pair:

.. code-block:: text

   window[j] = symbol N(t) - D - j,   j = 0 .. 5

where D is the bulk delay (BULK_DELAY, 16 to ``DELAY_SYMBOLS`` - 16: 16 to
240 at a depth of 256, 16 to 496 at 512). When both valids come in
the same cycles, sample n therefore uses symbols n-D down to n-D-5. A symbol
number below 0 reads as code 0 (level -15), the value that the clearing sweep
leaves in the buffer, at every delay up to the largest.

Product k of a pair multiplies two window symbols chosen by that pair's
selection register SEL[k] = {b, a}: p[k] = level(window[a]) x level(window[b]),
with a and b from 0 to 5. a = b gives a square.

Latency and visibility
======================

The residual of the sample accepted at edge t leaves on ``ffe_res`` with
``ffe_res_valid`` from edge t+4, so the latency is 4 cycles. Residuals keep
the spacing of their samples: a bubble on ``fir_rx_valid`` is a bubble on
``ffe_res_valid`` four cycles later.


These are exact, and the model and bench hold the RTL to them.

.. list-table::
   :header-rows: 1

   * - Update made by the sample at X0 in cycle t
     - Used by samples at X0 in cycle
   * - table entry
     - t+5 and later, none earlier
   * - weights
     - t+4 and later, none earlier

At one symbol per cycle that is symbol n+5 for a table entry and n+4 for a
weight, inside the limits of n+5 and n+8. Updates to one entry or one weight
from consecutive samples chain, each applied to the result of the one before,
also when the same pattern repeats on every symbol.

Lanes, enables and mode changes
===============================

Each sample carries its own copy of its lane's enable and adaptation enable,
as they stand in cycle t (X0). A change of either applies from one sample on,
and updates already in flight complete with the enables they started with.
Turning adaptation off therefore never cuts an update in U0.

Configuration written through the mailbox takes effect at one edge c, chosen
by the core-side engine, for all the fields of that write at once:

.. list-table::
   :header-rows: 1

   * - Field
     - Applies to
   * - LANE_EN, ADAPT_EN
     - samples at X0 in cycle c and later
   * - SEL
     - products formed at X0 in cycle c and later (the estimate and the weight updates that use them)
   * - STEP
     - updates computed in U0 in cycle c and later
   * - WEIGHT
     - replaces the weight at edge c; an update of that weight due at the same edge is dropped
   * - table entry
     - see Table access

The edge c lies after the core has seen the request and before it raises
acknowledge. Its exact position against the samples is not specified, because
the request crosses from an asynchronous clock.

A disabled lane forwards its sample as its residual (e = 0) with the same
latency, and neither reads nor updates its table or weights for that sample.

Bulk delay
----------

D may change only while every lane is disabled. A write of BULK_DELAY while
any LANE_EN bit is set, or whose bits that the register keeps ([7:0] at a
depth of 256, [8:0] at 512) hold a value outside 16 to ``DELAY_SYMBOLS`` -
16, is refused with an error and changes nothing. Bits above the register's
are ignored, as for every register. An accepted write reloads the symbol window from
the buffer at the new delay before the access completes, so every sample
accepted after the ring side sees the access done uses the new delay, even
when no symbol came between the write and the next sample. Symbols keep being
accepted and written during the reload, which takes at most 12 cycles whatever
the traffic.

Sweep and table access
======================

Clearing sweep
--------------

After a core reset the core clears all five macros. The four tables (128
words each) are cleared in parallel and the delay buffer (64 words at a depth
of 256, 128 words at 512) within the same time, so the timing below holds at
both depths. Let R be the first edge at which ``rst_core_n`` is sampled
high. Transfers on the ``fir_`` port sampled before edge R+130 are ignored,
and those from edge R+130 on are accepted. Until then ``ffe_res_valid`` stays
low, every lane is disabled, and the mailbox reports the core not ready, so
nothing competes with the sweep for a write port. The forwarding history is
cleared with it.

Table access
------------

A mailbox read of a table entry takes the read port in a cycle in which no
sample reads the table at X0 (no sample, or the sample of a disabled lane), and
returns the entry that a sample at X0 in that cycle would read. A mailbox write
of a table entry enters the write register in a cycle in which no update does,
so it is ordered among the updates and forwarded like one: an update computed
after it builds on the written value, and one computed before it is
overwritten. With valid high at most four cycles in five a slot comes within
five cycles. During a full-rate burst with adaptation on, a table access waits
for the first bubble.

Resets
======

Each reset acts on its own domain only. Both are synchronous, active low.

.. list-table::
   :header-rows: 1

   * - Reset
     - At every edge at which it is sampled low
     - After it ends
   * - ``rst_core_n``
     - no ``fir_`` transfer is taken; ``ffe_res_valid`` is cleared at that edge; the core's request capture is disarmed
     - lanes and adaptation disabled, D = 16, STEP = 0, SEL = 0, weights 0; clearing sweep; ready from edge R+130
   * - ``rst_ring_n``
     - ``ring_out_frame`` is cleared; no frame is taken; the request is dropped
     - ring-side registers 0, except READY and BUSY, which follow their synchronized flags; a frame already in progress is neither executed nor forwarded

The read data and result registers of the core-side engine have no reset.
They change only when an access completes, so a core reset just after a read
cannot hand the ring side cleared data as a good result.

Ring interface
==============

The ring runs through every port's block on ``clk_ring``. A frame is a run of
bytes with ``ring_in_frame`` high on each, and frames are separated by at
least one cycle with the frame bit low. A frame starts only on a low-to-high
change of the frame bit.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
     - What the node does
   * - 0
     - hop count
     - forwards it decremented by one (0 becomes 255); the frame is addressed here when it arrives as 0
   * - 1
     - op: bit 7 write, bits 2:0 register, bits 6:3 zero
     - forwards it
   * - 2
     - data
     - write: forwards it; read: replaces it with the register
   * - 3
     - status
     - replaces it with the response code
   * - 4 and on
     - anything
     - forwards it

Frames not addressed here pass with only byte 0 changed. Every node forwards
each byte with a latency of one cycle: a byte sampled at edge k leaves on
``ring_out_data`` from edge k+1. ``ring_out_data`` is free while
``ring_out_frame`` is low. A write takes effect when byte 3 arrives, so
a frame cut short before it changes nothing and keeps its status byte.

Response codes
--------------

.. list-table::
   :header-rows: 1

   * - Code
     - Meaning
   * - 0x01
     - done
   * - 0x02
     - busy: a write to MB_ADDR, MB_WDATA or MB_CMD while a request or its acknowledge is high; nothing changed
   * - 0x03
     - not ready: a write to MB_CMD while the core is not ready; nothing changed
   * - 0x04
     - bad register: op bits 6:3 not zero, or a write to a read-only register; nothing changed

Where several apply, bad register wins over busy and busy over not ready. A
frame with a bad op forwards its data byte unchanged.

Ring-side registers
-------------------

.. list-table::
   :header-rows: 1

   * - Reg
     - Name
     - Access
     - Content
   * - 0
     - MB_ADDR_LO
     - RW
     - core address [7:0]
   * - 1
     - MB_ADDR_HI
     - RW
     - core address [15:8]
   * - 2
     - MB_WDATA_LO
     - RW
     - write data [7:0]
   * - 3
     - MB_WDATA_HI
     - RW
     - write data [15:8]
   * - 4
     - MB_CMD
     - RW
     - bit 0: 1 write, 0 read. A write of MB_CMD starts an access
   * - 5
     - MB_STATUS
     - RO
     - bit 0 BUSY, bit 1 READY, bit 2 DONE, bit 3 ERROR, bit 4 ABORTED
   * - 6
     - MB_RDATA_LO
     - RO
     - read data [7:0] of the last completed access
   * - 7
     - MB_RDATA_HI
     - RO
     - read data [15:8]

Unused bits of the ring-side registers read as 0, and MB_CMD keeps bit 0 only.

BUSY is high from an accepted MB_CMD write until the acknowledge has been seen
low again, so it can read 1 for a few ring cycles after a ring reset while an
old acknowledge falls. READY is the synchronized core-ready flag. DONE is set
when an access completes, and DONE and ABORTED are cleared by the next accepted
MB_CMD write. ERROR is the core's result of the last completed access and holds
until the next one completes. ABORTED is set when a request is withdrawn
because the core stopped being ready. MB_RDATA reads 0 after a completed write
or an access that the core refused. A write refused on the ring and an access
withdrawn with ABORTED leave MB_RDATA and ERROR unchanged.

Mailbox handshake
-----------------

The mailbox crosses the clocks with a four-phase request and acknowledge, each
through a two-flop synchronizer, and the payload (MB_CMD, MB_ADDR, MB_WDATA)
held stable while the request is high.

#. The ring side raises the request on an accepted MB_CMD write. It starts a
   request only with the acknowledge low.
#. The core captures the payload into its own registers on the first cycle in
   which it sees the request high, and performs one access.
#. It writes the read data and result and then raises the acknowledge.
#. The ring side, on seeing the acknowledge, copies the read data and result
   into MB_RDATA and MB_STATUS, sets DONE and drops the request.
#. The core drops the acknowledge on seeing the request low, and BUSY falls
   when the ring side sees the acknowledge low.

A reset of either side returns the handshake to idle without a false access.
While core-ready is low the ring side refuses MB_CMD writes and withdraws a
pending request (ABORTED). After a core reset the core ignores the request
until it has seen it low, so a request still high from before the reset is
never performed twice. An access that the core had captured before a ring
reset completes, and its result is not reported: when the request falls while
the core is still performing an access, the core finishes it without raising
the acknowledge and then waits for a new request. Otherwise a new command
accepted after the ring reset could take the old access's result.

Core address map
----------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
     - Reset
   * - 0x0000
     - LANE_EN
     - RW
     - [3:0] one bit a lane
     - 0
   * - 0x0001
     - ADAPT_EN
     - RW
     - [3:0] one bit a lane
     - 0
   * - 0x0002
     - BULK_DELAY
     - RW
     - D: [7:0], 16 to 240, at a depth of 256; [8:0], 16 to 496, at 512
     - 16
   * - 0x0003
     - STEP
     - RW
     - [2:0] m_t, [6:4] m_w
     - 0
   * - 0x0004
     - INFO
     - RO
     - [3:0] NUM_PRODUCTS, [7:4] revision, [8] depth (0: 256, 1: 512)
     - 
   * - 0x0005
     - CLIP
     - W1C
     - [3:0] one bit a lane, set by a full-scale residual
     - 0
   * - 0x1000 + 16p + k
     - SEL
     - RW
     - [2:0] a, [5:3] b, each 0 to 5; lane p, product k < NUM_PRODUCTS
     - 0
   * - 0x2000 + 16p + k
     - WEIGHT
     - RW
     - [13:0] weight; reads sign-extended to 16 bits
     - 0
   * - 0x3000 + 512p + i
     - TABLE
     - RW
     - entry i of lane p
     - 0 (sweep)

Unused bits read as 0 and are ignored on write. An access that the core
refuses sets ERROR and changes nothing: an address outside the map, a write
to INFO, a SEL field above 5, or a BULK_DELAY write as described above.

INFO's revision field tells a metal revision from its base. It reads 1 in
release 1.4 and read 0 before.

CLIP bit p is set at every edge at which ``ffe_res_valid`` is high and lane p's
residual on ``ffe_res`` is +32767 or -32768, the two full-scale values. A bit
stays set until a CLIP write with that bit at 1 clears it, so a write of 0 to
a bit leaves it as it is. A read has no side effect. A full-scale residual at
the edge of a clearing write leaves its bit set, and a core reset clears every
bit. CLIP is write-one-to-clear rather than clear-on-read because of the ring
reset. An access that the core has captured completes in the core even when a
ring reset drops its result, so a clear-on-read register would lose the flags
of such a read, while a read of CLIP loses nothing.

Where requests meet
===================

Every case below has one outcome, or the order is stated as free.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - mailbox WEIGHT write and an update of that weight at the same edge
     - the write wins and the update is dropped
   * - mailbox TABLE write and updates of the same entry
     - the write takes one place in the order of writes; updates computed after it build on the written value, and a write register loaded before it is overwritten at the macro
   * - mailbox TABLE read and updates in flight to the same entry
     - the read returns what a sample at X0 in its cycle would read
   * - mailbox TABLE read or sample read of an entry in the word written at the same edge
     - the other entries come from the macro and the written one from the forwarding history, so every read is exact
   * - a second MB_CMD, MB_ADDR or MB_WDATA write while an access is pending
     - refused with code 0x02 (busy); the registers and the pending access are unchanged
   * - MB_CMD write while the core is not ready (reset or sweep)
     - refused with code 0x03 (not ready)
   * - ``fir_`` transfers or a mailbox access during the clearing sweep
     - transfers are ignored until edge R+130; MB_CMD is refused as not ready
   * - BULK_DELAY write with any lane enabled
     - refused with ERROR; D and the window are unchanged
   * - LANE_EN or ADAPT_EN change in mid-traffic
     - applies from one sample on; samples in flight keep their own enables
   * - SEL change in mid-traffic
     - products from cycle c use the new selection; the weights keep their values, and updates of samples before c use those samples' products
   * - STEP change in mid-traffic
     - updates in U0 from cycle c use the new steps
   * - core reset during a mailbox access
     - the access is either completed and reported, or withdrawn with ABORTED; it is never performed twice
   * - ring reset during a mailbox access
     - a captured access completes in the core; its result is not reported, and the ring-side registers take their reset values (see Resets)
   * - CLIP write that clears bit p and a full-scale residual of lane p at the same edge
     - the bit stays set; the write clears only the bits whose lanes are not at full scale at that edge
   * - ring reset during a CLIP read or a clearing CLIP write
     - the read changes nothing, so every flag stays set; a captured clearing write completes in the core and clears its bits, and its result is not reported
   * - a table access during a full-rate burst with adaptation on
     - the read waits for a cycle with no sample and the write for a cycle with no update; with adaptation off a write needs no bubble
   * - frames on the ring during and just after a ring reset
     - frames are ignored while reset is sampled low; a frame in progress when it ends is dropped whole; a frame that starts in the first cycle after it is taken
