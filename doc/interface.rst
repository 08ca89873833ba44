Georgina-PNR interface
======================

Georgina-PNR generates the CCSDS T4B or T2B uplink ranging code, folds two
downlink sample channels into per-component accumulators, correlates them after
each integration and reports the round-trip delay. This note specifies what is
seen at the pins: ports, configuration packets, registers, result records, the
uplink outputs, status pins and the test access port. Every number that a
testbench needs is given here once. The ranging code itself is defined in
CCSDS 414.1-B, Pseudo-Noise (PN) Ranging Systems, section 2.2 (the range code
components and their combination), and is typed in below.

This note describes revision B, the design from release 2.0 on. Revision A,
which releases 1.0 to 1.3 hold, differed only in its IDCODE version
(0x1475_2001) and in not setting the error flag on a reported clamp.

Ports
-----

All signal ports pass through the kit's pad cells. Inputs are active high unless
the name ends in ``_n``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Side
     - Clock
     - Function
   * - ``clk_core``
     - in
     - west
     - 
     - 120 MHz core clock
   * - ``smp_clk``
     - in
     - west
     - 
     - 50 MHz sample clock, forwarded with the data, both edges used
   * - ``smp_data[11:0]``
     - in
     - west
     - ``smp_clk``
     - sample word, two's complement, one word per edge
   * - ``smp_frame``
     - in
     - west
     - ``smp_clk``
     - marks a configuration word, one bit per edge
   * - ``out_clk``
     - out
     - east
     - 
     - 60 MHz clock forwarded from the core clock, 25% duty
   * - ``out_data[7:0]``
     - out
     - east
     - ``out_clk``
     - result record bytes
   * - ``out_valid``
     - out
     - east
     - ``out_clk``
     - ``out_data`` holds a record byte
   * - ``upl_code``
     - out
     - east
     - ``out_clk``
     - composite uplink code chip
   * - ``upl_chip``
     - out
     - east
     - ``out_clk``
     - high for one ``out_clk`` cycle at the start of each uplink chip
   * - ``upl_epoch``
     - out
     - east
     - ``out_clk``
     - high for one ``out_clk`` cycle at the start of chip 0 of the code period
   * - ``sts_busy``
     - out
     - south
     - ``out_clk``
     - clear sweep, integration, dump or MBIST in progress
   * - ``sts_dump``
     - out
     - south
     - ``out_clk``
     - dump in progress
   * - ``sts_ready``
     - out
     - south
     - ``out_clk``
     - high from the end of the clear sweep after a reset or MBIST until the
       next reset or MBIST entry
   * - ``sts_error``
     - out
     - south
     - ``out_clk``
     - sticky error flag (see STATUS_CLEAR)
   * - ``rst_n``
     - in
     - south
     - async
     - chip reset, asserted low
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - 
     - south
     - ``tck``
     - IEEE 1149.1 test access port
   * - ``test_mode``
     - in
     - north
     - static
     - scan test mode; may change only while ``rst_n`` is asserted
   * - ``scan_en``
     - in
     - north
     - test clock
     - scan shift enable
   * - ``scan_in[5:0]``
     - in
     - north
     - test clock
     - scan chain inputs
   * - ``scan_out[5:0]``
     - out
     - south
     - test clock
     - scan chain outputs

``out_clk`` is high for one core half period (4.17 ns) in every 16.67 ns, and
its rising edge is the only timing reference. External logic must capture
``out_*``, ``upl_*`` and ``sts_*`` on the rising edge of ``out_clk``.

Sample bus
----------

The sample bus carries two channels at 50 Msps each on one 12-bit double data
rate bus. Channel A is the word launched by the rising edge of ``smp_clk`` and
captured by the following falling edge. Channel B is the word launched by the
falling edge and captured by the following rising edge. Each word has its own
``smp_frame`` bit. Data changes 1.0 to 4.0 ns after the edge that launches it.

One FIFO entry, called a slot, holds one A word and the B word that follows it::

    smp_clk      __/~~~~~~~~\________/~~~~~~~~\________/~~~~
    launched       A0        B0       A1        B1
    captured            A0 (fall)  B0 (rise)  A1        B1
    slot               |<---- slot 0 ---->|<---- slot 1 ---->|

The slot stream is written into an asynchronous FIFO of eight entries and read
by the core, one slot per core cycle at most. Bus order is A0, B0, A1, B1 and so
on. A word with ``smp_frame`` low is a sample of its channel. A word with
``smp_frame`` high is a configuration word and is never folded; its slot still
steps both channels' NCOs and phase counters.

Slots are numbered from 0, the first slot written after the sample-domain reset
is released. The slot number is a 32-bit count that wraps.

Configuration packets
---------------------

Configuration words form a stream in bus order. A packet is exactly five
consecutive configuration words:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 11:8
     - Bits 7:4
     - Bits 3:0
   * - 0 (header)
     - ``1010``
     - address[7:4]
     - address[3:0]
   * - 1
     - data[31:28]
     - data[27:24]
     - data[23:20]
   * - 2
     - data[19:16]
     - data[15:12]
     - data[11:8]
   * - 3
     - data[7:4]
     - data[3:0]
     - ``0000``
   * - 4 (check)
     - XOR of words 0 to 3
     -
     -

Consecutive means that no sample word of either channel lies between two words
of a packet in bus order. A configuration word that follows a complete packet
starts a new packet, so packets may be sent back to back.

A packet is discarded, and the error flag is set at the word where the fault
shows, when:

- the header's bits 11:8 are not ``1010`` or its address is not in the register
  map (word 0);
- word 3's bits 3:0 are not zero (word 3);
- the check word is wrong (word 4);
- a sample word of either channel arrives before the fifth word (truncated
  packet, flagged at the sample word).

A lone configuration word followed by a sample word is therefore a truncated
packet. There is no error count, only the flag.

After an error the decoder ignores configuration words until the next sample
word, then looks for a header again. A write takes effect as stated for its
register. Writes that reach a register in one packet are applied in full or not
at all.

Registers
---------

Every register is 32 bits and write-only. Bits outside the fields listed are
ignored. Reset values apply after ``rst_n``.
Registers marked *shadow* are written into a shadow copy and take effect only
through COMMIT.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Reset
     - Kind
     - Content
   * - 0x00
     - CONTROL
     - 0
     - shadow
     - bit 0 ``run``, bit 1 ``ul_enable``, bit 2 ``ul_t2b``
   * - 0x01
     - INT_LENGTH
     - 0x0000_1000
     - shadow
     - integration length in slots, bits 27:0, at least 64
   * - 0x02
     - INT_GAP
     - 0x0000_2000
     - shadow
     - slots from the end of one integration to the start of the next, bits 27:0
   * - 0x04
     - DLA_PHASE
     - 0
     - shadow
     - channel A NCO chip fraction, 2^-32 chip
   * - 0x05
     - DLA_RATE
     - 0
     - shadow
     - channel A NCO rate, 2^-32 chip per slot, unsigned
   * - 0x06
     - DLA_ACCEL
     - 0
     - shadow
     - channel A rate change, 2^-48 chip per slot per slot, signed
   * - 0x08
     - DLB_PHASE
     - 0
     - shadow
     - channel B, as DLA_PHASE
   * - 0x09
     - DLB_RATE
     - 0
     - shadow
     - channel B, as DLA_RATE
   * - 0x0A
     - DLB_ACCEL
     - 0
     - shadow
     - channel B, as DLA_ACCEL
   * - 0x0C
     - UL_PHASE
     - 0
     - shadow
     - uplink chip fraction, 2^-32 chip
   * - 0x0D
     - UL_RATE
     - 0
     - shadow
     - uplink rate, 2^-32 chip per ``out_clk`` cycle, unsigned
   * - 0x0E
     - UL_ACCEL
     - 0
     - shadow
     - uplink rate change, 2^-48 chip per cycle per cycle, signed
   * - 0x0F
     - UL_START
     - 0
     - shadow
     - uplink chip index loaded at commit, bits 19:0, below 1,009,470
   * - 0x10
     - COMMIT
     - 
     - strobe
     - bit 0 channel A NCO, bit 1 channel B NCO, bit 2 uplink, bit 3 CONTROL and
       integration settings
   * - 0x11
     - STATUS_CLEAR
     - 
     - strobe
     - bit 0 clears the error flag and ``sts_error``

INT_LENGTH below 64 and UL_START of 1,009,470 or more are not supported. The
registers store such values, but the behaviour is then undefined.

Commit timing
~~~~~~~~~~~~~

A COMMIT packet takes effect at the slot that carries its check word (the
commit slot). That slot is still stepped with the old downlink settings. The
slot after it is the first one stepped with the new ones. The result does not
depend on the core clock phase or on how many core cycles the packet takes to
decode, because the commit travels down the slot pipeline with its slot.

- Bits 0 and 1 load the NCO's chip fraction, rate and rate change. The chip
  index counters are not changed.
- Bit 2 loads the uplink NCO and code generator at the first ``out_clk`` rising
  edge after the commit slot has reached the uplink (a fixed number of core
  cycles). The uplink chip index is set to UL_START and the fraction to
  UL_PHASE. The load happens even while ``ul_enable`` is clear.
- A commit of bit 3 whose CONTROL has ``ul_enable`` set, while ``test_mode`` is
  low, clears the uplink park flag. This is the only way to clear it.
- Bit 3 loads CONTROL, INT_LENGTH and INT_GAP. They apply from the slot after
  the commit slot, so a start planned at the commit slot still happens, with
  the old values. From there ``run`` acts at once, and the lengths are taken at
  each integration start.

Every uplink effect of a commit acts at the ``out_clk`` edge given above for
the bit 2 load: the load itself, and bit 3's ``ul_enable``, park flag and
``ul_t2b``. The park flag and ``ul_t2b`` act on the output registers and show
at the pins at once. A load and ``ul_enable`` act on the NCO, whose state
reaches the pins two cycles later. After an enabling commit the pins therefore
show two cycles of the NCO state held before the commit.

Downlink NCO
------------

Each channel has a second-order chip NCO stepped once per slot, whatever the
slot carries. Its state is a 20-bit chip index ``c`` (modulo 1,009,470), a
32-bit chip fraction ``F``, and a 48-bit rate ``R`` in units of 2^-48 chip per
slot. For slot ``n``, in this order:

1. The slot's bin is ``b = F[31:28]`` and its chip index is ``c``.
2. ``F + R[47:16]`` is formed with 33 bits. Its low 32 bits become the new
   ``F``, and its carry advances ``c`` by one (modulo 1,009,470).
3. ``R`` becomes ``R + sign_extend(ACCEL)`` modulo 2^48.

A commit loads ``F = PHASE``, ``R = {RATE, 16'h0000}`` and ACCEL after step 3
of the commit slot. Reset clears ``c``, ``F``, ``R`` and ACCEL.

The component phase of component ``k`` with length ``L`` is ``c mod L``. The
ten fold units keep their own phase counters, equal to ``c mod L`` of their
channel at every slot.

Integration and fold
--------------------

An integration covers INT_LENGTH consecutive slots starting at a start slot
``S``. Integration ``i`` starts at slot ``S_i``:

- A COMMIT that changes ``run`` from 0 to 1 starts a first integration at the
  slot after the commit slot, provided that the memories are cleared and idle.
  If not, it starts at the first slot after the clear sweep or dump has ended.
  A COMMIT that leaves ``run`` at 1 starts nothing.
- While ``run`` stays set, ``S_(i+1) = S_i + INT_LENGTH + INT_GAP``, with
  INT_LENGTH and INT_GAP as they were at ``S_i``. If the dump of integration
  ``i`` has not ended at that slot, the integration starts at the first slot
  after the dump ends, and the late flag is set in its record and in the error
  flag.
- When ``run`` is cleared, the current integration completes and is dumped,
  and no further integration starts.
- Clearing ``run`` and an MBIST entry both end the chain of planned starts.
  The next start is again a first integration and is never late. After MBIST
  with ``run`` still set, it is the first slot after the clear sweep.

The integration number in the record counts every start after reset,
including integrations that are abandoned later.

During an integration every sample word of channel A is folded into channel
A's five accumulators, and likewise for B. A configuration word is not folded.
For a sample ``s`` (12-bit two's complement) at bin ``b`` and chip index ``c``,
each component ``k`` of length ``L`` updates word ``(c mod L) * 16 + b`` of its
memory:

``word = sat32(word + s)``

where ``sat32`` clamps to the 32-bit signed range. A clamp sets the component's
overflow flag, which is reported in the record and cleared at the next
integration start. A reported clamp also sets the error flag (see Status
pins). With zero-mean input the accumulators hold a full 2 s
integration. A full-scale constant input can saturate a bin of the 7-chip
component after about 1.2 s (17 samples per chip put two samples of every chip
into bin 0).

Same-bin hazards
~~~~~~~~~~~~~~~~

Consecutive samples often hit the same word. The fold pipeline reads the word
three core cycles after the slot leaves the FIFO, adds in the fifth cycle and
writes in the sixth. A sample's read therefore misses the writes of up to three
older samples that are still in flight (one, two and three cycles older). Each
of these is bypassed, youngest first, so the result equals the sequential
update above for any spacing of slots, including back-to-back slots. The
testbench drives each distance (1, 2 and 3 cycles) and the integration
boundaries:

- the last fold write of an integration against the first dump read of the same
  memory;
- the last clear write of the clear sweep or the dump against the first fold
  read of the next integration.

In both, the second access starts only after the first has completed, so the
order is fixed and the result is the sequential one.

Clock correlator and noise power
--------------------------------

Each channel also forms, over the folded samples of an integration:

- ``I = sum(s * SIN[t])`` and ``Q = sum(s * COS[t])``, 48-bit signed;
- ``P = sum(s * s)``, 56-bit unsigned (noise power);
- ``N``, the number of folded samples, 32 bits.

The sums are complete five core cycles after the last folded slot leaves the
NCO stage, and the dump reads them only after the fold pipelines have drained.

``t = {c[0], F[31:27]}`` is the 6-bit clock phase of the slot (64 steps over the
two-chip period of the clock component), and the tables hold
``SIN[t] = round(127 * sin(2 pi (t + 0.5) / 64))`` and
``COS[t] = round(127 * cos(2 pi (t + 0.5) / 64))``, rounding halves away from
zero.

Post-correlation
----------------

After the last slot of an integration the fold pipelines drain, and the dump
runs through channel A and then channel B, components in the order 23, 19, 15,
11, 7. Each channel's fine bin ``f`` (see below) is computed from its final
``I`` and ``Q`` before its first dump pass. For component ``k`` of length
``L``, memory word ``w[p*16 + b]`` and the component sequence ``C_k`` (values
+1 and -1, index modulo ``L``), the chip-aligned correlation for code shift
``m`` is

``R[m] = sum over p and b of C_k[(p - m - e(b)) mod L] * w[p*16 + b]``,

with ``e(b) = 1`` for ``b < f`` and 0 otherwise, formed with 41 bits. Bins below
the fine bin hold the end of the previous received chip, so every sample of
the integration counts toward the chip that it belongs to.

The post-correlator has ``LANES`` lanes (8 by default), each holding one 41-bit
sum for one code shift. The dump makes ``ceil(L / LANES)`` passes over each
memory, reading words in address order, one per core cycle. The last pass
writes zero to each word one cycle behind its read. Slots that arrive during
the dump step the NCOs but are not folded.

Fine delay and residues
~~~~~~~~~~~~~~~~~~~~~~~

The fine delay is taken from the clock correlator, because the bin profile is
biased by uneven sample counts per bin. With ``x = I >> k`` and
``y = -(Q >> k)`` (arithmetic shifts, ``k`` the smallest value for which both
``I >> k`` and ``Q >> k`` lie in -2^15 to 2^15 - 1), the clock phase ``d`` in
1/16 chip over the two-chip clock period is found as follows:

1. ``ax = |x|``, ``ay = |y|``, ``M = max(ax, ay)``, ``m = min(ax, ay)``.
2. ``u`` is the number of thresholds ``T`` in (6455, 19880, 35030, 53784) with
   ``m * 65536 > M * T``.
3. ``a = u`` if ``ay <= ax``, else ``a = 8 - u``.
4. ``d = a`` for ``x >= 0, y >= 0``; ``16 - a`` for ``x < 0, y >= 0``;
   ``16 + a`` for ``x < 0, y < 0``; ``32 - a`` for ``x >= 0, y < 0``; all
   modulo 32.
5. If ``I = Q = 0`` then ``d = 0`` and the no-clock flag is set.

The thresholds are ``round(65536 * tan((2j - 1) pi / 32))`` for j = 1 to 4.
The fine bin is ``f = d mod 16`` and the clock residue is ``r1 = d >> 4``.

Each component's residue ``r`` is the shift ``m`` with the largest ``R[m]``,
the lowest shift winning a tie, with no correction at the chip wrap. The peak
value reported is ``R[r]``, clamped to the 40-bit signed range.

Delay
~~~~~

The raw delay ``D`` is the unique chip count modulo 1,009,470 with
``D mod 2 = r1`` and ``D mod L = r_L`` for L = 7, 11, 15, 19 and 23. The raw
delay in 1/16 chip is ``delta = 16 * D + f``. It is the position of the local
code reference relative to the received code.

At the start slot of each integration the chip indices and bins of the uplink
and of the channel's downlink NCO are captured together: ``UL = 16 * c_ul +
F_ul[31:28]`` and ``DL = 16 * c + b``. The uplink value is the one held in the
core cycle in which the start slot passes the NCO stage. Before the first
uplink commit after reset it is 0, and while the uplink is disabled it holds
its value from the commit (``16 * UL_START + UL_PHASE[31:28]``). An integration
that starts at a bit-2 commit slot takes UL from before that load. One that
starts in the slot after it may take UL from before or after the load,
depending on the clock phase, and a later one takes it from after. The
reported delay is

``tau = (UL - DL + delta) mod 16,151,520`` in 1/16 chip,

the round-trip delay in uplink chips. Because both ends are captured at one
instant, a drift between the core and sample clocks does not move the result.

At the uplink chip rate, ``tau`` exceeds the delay from ``upl_code`` to the
sample pins by the offset below, which a station calibrates. The delay runs
from the ``out_clk`` rising edge at which a code phase appears on ``upl_code``
to the ``smp_clk`` edge that captures a sample word of that phase. The offset
is the path from that ``smp_clk`` edge to the capture of UL (the slot
register, the FIFO write one ``smp_clk`` period later, the synchronizer, the
FIFO read and the NCO stage) plus the two ``out_clk`` cycles from the uplink
NCO to ``upl_code``. The A word of a slot is sampled half an ``smp_clk``
period before its B word, so channel A's offset is 10 ns longer.

.. list-table::
   :header-rows: 1

   * - Channel
     - Offset
     - Range
     - Mean
   * - A
     - 30 ns + 6 to 8 core cycles
     - 80.0 to 96.7 ns
     - 88.3 ns
   * - B
     - 20 ns + 6 to 8 core cycles
     - 70.0 to 86.7 ns
     - 78.3 ns

The offset spreads evenly over its range, one ``out_clk`` period (16.7 ns, 0.8
bin at 3 Mchip/s), with the phase of ``smp_clk`` against the core clock and
``out_clk``, so the mean is the value to calibrate. Pad and clock tree delays
are not included.

Code components
---------------

The component sequences, index 0 first, are (CCSDS 414.1-B, section 2.2):

.. list-table::
   :header-rows: 1

   * - Component
     - Length
     - Sequence
   * - C1
     - 2
     - ``+-``
   * - C2
     - 7
     - ``+++--+-``
   * - C3
     - 11
     - ``+++---+-++-``
   * - C4
     - 15
     - ``++++---+--++-+-``
   * - C5
     - 19
     - ``++++-+-+----++-++--``
   * - C6
     - 23
     - ``+++++-+-++--++--+-+----``

The chip of index ``c`` uses ``Ck[c mod Lk]``. The composite code is
``sign(4*C1 + C2 + C3 + C4 + C5 + C6)`` for T4B and
``sign(2*C1 + C2 + C3 + C4 + C5 + C6)`` for T2B. A composite +1 is sent as
``upl_code = 1``.

Uplink
------

The uplink NCO runs in the 60 MHz domain, one step per ``out_clk`` cycle, with
a 20-bit chip index, a 32-bit fraction and a 48-bit rate, stepped as the
downlink NCO is. ``upl_code`` carries the composite chip of the current index,
``upl_chip`` marks the cycle in which the index advanced, and ``upl_epoch``
marks the cycle in which it advanced to 0. ``upl_chip`` pulses only when an
NCO step advances the index, never on a commit load. The outputs appear two
``out_clk`` cycles after the NCO state that they show. While ``ul_enable`` is
clear the NCO does not step.

The three outputs are held low while the park flag is set. ``rst_n`` and
``test_mode`` set the flag. Only a commit that enables the uplink clears it
(see Commit timing), so neither a scan pattern nor the state it leaves can key
the exciter. ``test_mode`` also holds the outputs low directly, whatever the
flag.

Result records
--------------

After each channel's dump a record of 76 bytes leaves on ``out_data`` with
``out_valid`` high on every byte, most significant byte of each field first,
on consecutive ``out_clk`` cycles. The two records of one integration leave in
the order A, B. A record starts only when the transmitter is idle, so at least
one ``out_clk`` cycle with ``out_valid`` low separates two records.
``out_data`` is 0 while ``out_valid`` is low. Every field of a record belongs
to its own integration, also when the next integration starts before the
record has left.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - 0xA5
   * - 1
     - channel: 0x01 for A, 0x02 for B
   * - 2 to 3
     - integration number, counted from 0 after reset
   * - 4 to 7
     - start slot ``S``
   * - 8 to 11
     - folded sample count ``N``
   * - 12
     - flags: bit 0 overflow of component 7, bits 1 to 4 of 11, 15, 19 and 23; bit 5 late
       start; bit 6 no clock; bit 7 zero
   * - 13 to 15
     - delay ``tau``
   * - 16 to 18
     - raw delay ``delta``
   * - 19 to 21
     - uplink capture ``UL``
   * - 22 to 24
     - downlink capture ``DL``
   * - 25
     - clock phase ``d``
   * - 26 to 30
     - residues for 7, 11, 15, 19, 23
   * - 31 to 55
     - peak values for 7, 11, 15, 19, 23, five bytes each, sign-extended
   * - 56 to 61
     - ``I``
   * - 62 to 67
     - ``Q``
   * - 68 to 74
     - ``P``
   * - 75
     - XOR of bytes 0 to 74

An integration that a reset cuts short sends no record. On MBIST entry a
record that is already complete is still sent (channel A's record during
channel B's dump), and records that are not yet complete are dropped.

Status pins
-----------

The status pins are registered in the 60 MHz domain and lag the core state by
up to four ``out_clk`` cycles. The error flag is set by a discarded packet, a
late integration start or a lost slot (FIFO full), and is cleared only by
STATUS_CLEAR or reset. An error in the same core cycle as a STATUS_CLEAR leaves
the flag set.

The flag is also set in the core cycle in which a channel's dump
begins, when that channel's record reports a clamp (flags bits 0 to 4 not all
zero). Channel A's dump begins as the dump starts, so ``sts_error`` rises with
``sts_dump``. Channel B's begins when the dump turns to channel B after channel
A's last read. An integration that MBIST or a reset abandons has no dump and
sets nothing.

Resets
------

``rst_n`` is asserted asynchronously and released synchronously in each of the
core, 60 MHz and sample domains. The core is released at the second
``clk_core`` rising edge after ``rst_n`` rises. The 60 MHz and sample domains
are released after the core, at the second ``clk_half`` and the second
``smp_clk`` rising edge after the core's release, so neither leaves reset
while ``clk_core`` is stopped. ``trst_n`` resets only the TAP.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` (core)
     - registers to reset values, integration and dump abandoned without a
       record, then a clear sweep of all ten memories (512 cycles); no
       integration starts before it ends
   * - ``rst_n`` (sample)
     - FIFO emptied; words are not captured while in reset, and slot 0 is the
       first slot written after the sample domain's release
   * - ``rst_n`` (60 MHz)
     - ``out_valid`` low, status pins low, uplink park flag set
   * - ``trst_n``
     - TAP to Test-Logic-Reset, IR to IDCODE, MBIST request dropped; a running
       MBIST is ended as described below

No port accepts a transfer while the logic behind it is in reset: sample words
are dropped, ``out_valid`` stays low and the TAP ignores ``tms``. The first
access after a reset ends is accepted normally: a slot captured in the first
``smp_clk`` cycle after release is slot 0, and a TAP instruction shifted
starting in the first ``tck`` cycle after ``trst_n`` rises is taken.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary
scan. The instruction register captures ``0001``. The shift stages move on the
rising edge of ``tck``. The instruction and the MBIST request take their new
values on the falling edge of ``tck`` in Update-IR and Update-DR, and IDCODE
and a dropped request on the falling edge in Test-Logic-Reset, so ``tck`` may
stop low after that edge: an update of 1 into MBIST_CTRL starts MBIST with
``tck`` stopped.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, 0x2475_2001, selected after reset
   * - MBIST_CTRL
     - 1000
     - 1 bit, the MBIST request level (update with 1 requests, 0 drops)
   * - MBIST_STATUS
     - 1001
     - 102 bits, captured on Capture-DR, all zeros until done is set
   * - BYPASS
     - 1111
     - 1 bit; every other code also selects it

MBIST_STATUS, least significant bit shifted out first: bit 0 done, bit 1 any
failure, then for each macro in the order A7, A11, A15, A19, A23, B7, B11,
B15, B19, B23 ten bits: the 9-bit first failing address, least significant bit
first, and then its fail flag (bits ``2 + 10i`` to ``11 + 10i``, flag in the top
bit).

The request is a level, so a new test needs an update with 0 and then with 1.
Entering Test-Logic-Reset, by ``tms`` or by ``trst_n``, drops it. A core reset
while the request is set starts MBIST again after the reset's clear sweep.
A new request clears done and the status. Dropping the request,
Test-Logic-Reset and ``trst_n`` leave them as they are until ``rst_n``.
TDO is always driven and never high impedance, because its pad is a plain
output. Outside Shift-IR and Shift-DR the value of TDO is free, except that
``trst_n`` sets it low.

MBIST
~~~~~

MBIST runs March C- on all ten memories in parallel at the core clock, one
9-bit address counter for all. The 256-word memories use the low eight bits
and are idle while bit 8 is set.

``{up or down (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up or down (r0)}``

Background 0 is 0x0000_0000 and 1 is 0xFFFF_FFFF. Writes use port A and reads
port B. Each read-write element takes two cycles per address, read then write,
because a read and a write of one address in one cycle give no defined result.
The last element reads port B and then port A on separate cycles, which gives
11 x 512 cycles in all. The first failing address is that of the first read,
in time, that returns a wrong word.

Entry and exit follow the memory's rule that no access may occur in the cycle
before or after a change of BIST_EN:

1. The request crosses to the core clock through a synchronizer.
2. The current integration and dump are abandoned, and records that are not
   yet complete are dropped. Slots keep stepping the NCOs and are not folded.
3. The fold pipelines drain, all enables are held low for one cycle, BIST_EN
   rises, and after one idle cycle the March test starts.
4. At the end, or when the request is dropped (MBIST_CTRL update with 0 or
   Test-Logic-Reset), accesses stop, BIST_EN falls between idle cycles, and a
   clear sweep follows. Done is set only when the test completed.
5. If ``run`` is set, the next integration starts at the first slot after the
   sweep.

MBIST takes 11 x 512 = 5,632 cycles plus entry and exit, within 20,000 core
cycles.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - two samples of one channel on one word, at any spacing
     - both are added, in slot order (bypass)
   * - fold write and dump read of one word
     - cannot meet: the dump starts after the fold pipeline has drained
   * - dump clear and fold read
     - cannot meet: the next integration starts after the last clear
   * - dump clear and dump read
     - the clear is one cycle behind the read of the same word, so they never
       share a cycle
   * - configuration packet during an integration or a dump
     - applied at its commit slot; the integration and dump go on
   * - COMMIT of the integration settings during an integration
     - ``run`` applies at once; lengths apply from the next start
   * - MBIST request during an integration or dump
     - both are abandoned and MBIST runs; a record already complete is still
       sent
   * - MBIST request during the clear sweep
     - the sweep ends first, then MBIST starts
   * - TAP reset during MBIST
     - MBIST ends through the exit sequence, then the clear sweep; done stays
       clear
   * - record transmission and a new record
     - the new record waits until the previous one has left and one idle
       cycle has passed
   * - error and STATUS_CLEAR in one cycle
     - the flag stays set
