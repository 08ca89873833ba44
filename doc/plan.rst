Georgina-PNR implementation plan
================================

Georgina-PNR is built as one flat level, ``georgina``, in IHP SG13G2. The top
module ``georgina`` holds the pad ring and the clock, reset and test wrappers,
and all functional logic sits in ``pnr_core`` below it. The pins, registers and
records are specified in the interface specification. This note specifies how
the chip is built and derives its main sizes and budgets.

Design
------

Two downlink channels arrive on the DDR sample bus and cross into the core
clock through one FIFO. Each sample is folded into five SRAM accumulators of
its channel, one per code component. Between integrations a shared
post-correlator reads the memories back and correlates every code shift, and
the CRT combiner turns the six residues into a delay. The uplink NCO and code
generator run beside this in the 60 MHz domain.

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 54

   * - Unit
     - Count
     - Clock
     - Function
   * - ``smp_capture``
     - 1
     - ``smp_clk``
     - capture flops at the west pads, channel A on the falling edge and
       channel B on the rising edge, then a slot register per A/B pair
   * - ``smp_fifo``
     - 1
     - ``smp_clk`` to ``clk_core``
     - 8-entry asynchronous FIFO of slots (two words of 13 bits), Gray
       pointers through ``sync_2ff``
   * - ``cfg_decoder``, ``cfg_regs``
     - 1
     - ``clk_core``
     - packet parser at s1, shadow registers and COMMIT, register writes
       carried down the slot pipeline
   * - ``dl_nco``
     - 2
     - ``clk_core``
     - second-order chip NCO per channel, one step per slot, giving the chip
       strobe, the 4-bit bin and the clock phase
   * - ``fold_unit``
     - 10
     - ``clk_core``
     - one per macro: phase counter modulo L, read-modify-write with the
       three-entry bypass, capture register, dump read and clear, and the
       MBIST collar ``mbist_collar``
   * - ``acc_ram``
     - 10
     - ``clk_core``
     - wrapper of the kit macro with its tie-offs and test-mode bypass
   * - ``clk_corr``
     - 2
     - ``clk_core``
     - I, Q, noise power P and sample count N per channel
   * - ``post_corr``, ``pc_lane``
     - 1, ``LANES``
     - ``clk_core``
     - dump sequencer, read merge, lanes of one 41-bit sum each, fine delay
       and peak search
   * - ``crt_combiner``
     - 1
     - ``clk_core``
     - delay modulo 1,009,470 chips from the six residues, then ``tau``
   * - ``result_tx``
     - 1
     - ``clk_half``
     - 76-byte record buffer and the ``out_data``/``out_valid`` registers
   * - ``ul_nco``, ``ul_codegen``
     - 1
     - ``clk_half``
     - uplink NCO, T4B or T2B composite code, output registers and park gate
   * - ``clk_div2``, ``clk_gate``, ``clk_mux2``
     - 1 each
     - ``clk_core``
     - 60 MHz divider register, ``sg13g2_slgcp_1`` clock gate wrapper,
       test-mode clock mux
   * - ``rst_sync``, ``sync_2ff``
     -
     - each domain
     - reset synchronizers and two-flop synchronizers
   * - ``mbist_ctrl``
     - 1
     - ``clk_core``
     - March C- sequencer, entry and exit sequence, BIST enable register
   * - ``jtag_tap``
     - 1
     - ``tck``
     - IEEE 1149.1 TAP with IDCODE, BYPASS, MBIST_CTRL and MBIST_STATUS

Data flow:

- A slot leaves ``smp_fifo`` at most once per core cycle. At full input the
  FIFO delivers a slot in 5 cycles of 12, because 50 Msps slots meet a
  120 MHz core.
- After configuration decode and the NCO step, each channel has one broadcast
  register (sample, valid, chip strobe, bin, about 18 wires) that feeds its five
  fold units.
- Every slot steps ``dl_nco``, the ten phase counters and the clock phase,
  whether it carries a sample, a configuration word, or a sample dropped in a
  dump or MBIST. Only the read-modify-write is suppressed, so the local code
  reference never slips.
- In a dump, the capture registers return the words on one pipelined 32-bit
  AND-OR chain per band to a merge point in the east column. From there a
  pipelined broadcast feeds the lanes.
- ``LANES`` is 8, chosen by the dump limit (section Timing budgets).

Post-correlation is chip-aligned. For a component of length L the dump makes
``ceil(L / LANES)`` passes, and each pass reads all L x 16 words through port B
in address order, one per cycle. Lane j of pass q holds shift
``m = q * LANES + j`` in one 41-bit sum. It adds or subtracts the word of phase
p and bin b by the code bit ``C[(p - m - 1) mod L]`` for ``b < f`` and
``C[(p - m) mod L]`` otherwise, so every sample of a received chip counts
toward that chip. The sequencer supplies the bits as a window of
``LANES + 1`` code bits that shifts by one chip per phase. The extra bit serves
the last lane in the early bins. At the end of a pass each lane hands ``R[m]``
to the peak search and starts the next pass from zero, so passes follow each
other without a gap. The residue is the best shift, with no correction at the
wrap.

The fine bin ``f`` of each channel is computed from its final I and Q before its
first dump pass, and channel A's dump waits for it. The CRT combiner works on
channel A's residues while channel B is dumped. Using every sample of a chip in
the residue decision raised the worst peak margin of the crt test case from 5.2
to 27.6 noise units. That is a figure of the reference model on the crt case,
not of the RTL.

Uplink. ``ul_nco`` steps once per ``clk_half`` cycle while ``ul_enable`` is set.
``ul_codegen`` derives each component's residue from the 20-bit uplink index by
table lookup on four 5-bit chunks and a final reduction of their sum, and forms
the T4B or T2B sign from the six code bits. A load of UL_START therefore needs
no separate reduction.

Delay reference. In the cycle in which the start slot of an integration passes
the NCO stage, each channel registers its ``{c, b}`` together with the uplink's
``{c_ul, F_ul[31:28]}``. The uplink registers belong to ``clk_half``, whose
rising edges are ``clk_core`` rising edges, so this is an ordinary full-cycle
path.

Fold pipeline
-------------

A slot's FIFO read happens at edge E0, where Ek is the ``clk_core`` rising edge
that ends cycle k. The stages of one channel are:

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Stage
     - Edge
     - Work
   * - s0
     - E0
     - FIFO read into the slot register
   * - s1
     - E1
     - word class (sample, configuration, dropped) and configuration decode,
       integration start and stop from the slot count, commit flag attached to
       the slot
   * - s1 to s2
     - E2
     - ``dl_nco`` steps on the slot in s1, and a commit loads its shadow values
       after the step
   * - s2
     - E2
     - broadcast register takes sample, fold enable, chip strobe and bin
   * - s3
     - E3
     - ``fold_unit`` presents ``{phase, bin}`` on B_ADDR and the macro latches
       the read, and the phase counter steps on the chip strobe
   * - s4
     - E4
     - the capture register beside the macro pins takes B_DOUT
   * - s5
     - E5
     - result register takes ``sat32(operand + sample)``, where the operand is
       the youngest matching in-flight write or else the captured word
   * - s6
     - E6
     - port A latches the address and the result (the write)

The macro has no defined result for a read and a write of one address at the
same edge, and a read misses any write that lands at or after its own edge.
For sample n (read at E3) and an older sample of the same channel and memory
whose FIFO read came d cycles earlier:

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - d
     - Older write lands at
     - Operand for sample n at s5
   * - 1
     - E5
     - result register (the write is still pending)
   * - 2
     - E4
     - write history register 1
   * - 3
     - E3, the edge of n's read
     - write history register 2 (the word read at E3 is undefined and is
       discarded)
   * - 4 or more
     - E2 or earlier
     - captured word, which already holds the older sum

Each bypass entry carries its address and a valid bit that is set only for a
folded sample. The compare is made one stage early, at s4, and registered. It
picks the youngest match, so back-to-back samples on
one word add in slot order. The testbench drives d = 1, 2, 3 and 4, with and
without a configuration slot between.

The integration boundaries add two windows:

- Last fold write against first dump read. The dump sequencer starts only when
  the fold enables in s2 to s5 are all clear, so its first read comes at least
  one edge after the last fold write.
- Last clear write against first fold read. The clear sweep and the dump set a
  done flag at the edge of their last write. The start slot is chosen at s1 from
  that flag, so its read at s3 comes at least two edges after the last clear.

Configuration. A packet's register write is carried on the register bus beside
its slot and reaches each unit at that unit's own stage. A later COMMIT travels
the same way, so a write and its COMMIT always arrive in slot order, whatever
the core clock phase. COMMIT bits 0, 1 and 3 act at E2 of the commit slot.
Bit 2 is registered at E2 and held for two core cycles, so exactly one
``clk_half`` rising edge (E3 or E4) loads the uplink. Bit 3's ``ul_enable``,
``ul_t2b`` and park release reach the 60 MHz domain at that same edge, the
release through its own two-cycle stretch.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 12 14 34 22 18

   * - Length
     - Words used
     - Macro
     - Size (w x h, um)
     - Clock to DOUT
   * - 23
     - 368 of 512
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 6.62 ns
   * - 19
     - 304 of 512
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 6.62 ns
   * - 15
     - 240 of 256
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - 5.32 ns
   * - 11
     - 176 of 256
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - 5.32 ns
   * - 7
     - 112 of 256
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - 5.32 ns

Each channel has one of each, ten macros in all. Sizes are derived here from
the datasheets, and the clock-to-DOUT figures from the slow_1p08V_125C Liberty
views at a 0.1 ns clock slew and 10 fF load. The macro area is
4 x 150,650 + 6 x 96,267 = 1,180,200 um2 (1.18 mm2).

Port use:

- Port A writes: the fold result at s6, the dump clear, the clear sweep and the
  MBIST writes. It reads only in the last MBIST element.
- Port B reads: the fold read at s3, the dump read and the MBIST reads.
- A_BM and B_BM are tied to all ones, A_DLY and B_DLY to 1 as the datasheet
  requires, and VDDARRAY joins VDD. MEN is asserted only in a cycle that
  accesses the port.

Clear sweep. After every release of the core reset and after every MBIST exit,
all ten macros are written with zero through port A, one address per cycle, in
512 cycles on the shared 9-bit counter. The 256-word macros are idle while
bit 8 is set. No integration starts before the sweep ends.

Dump clear. The last pass over a memory writes zero through port A one cycle
behind its read, using the address held at the capture stage. A read and a write
of one address therefore never share an edge.

MBIST. ``mbist_ctrl`` runs March C- on all ten macros in parallel through their
BIST ports at 120 MHz, with one 9-bit address counter broadcast to the collars
(address, operation and data polarity, about 14 wires). Each read-write element
takes two cycles per address, read then write, because a same-edge read and
write of one address is undefined and a write one address behind would mask
coupling faults between neighbours.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Element
     - Cycles per address
     - Cycles
   * - up or down (w0)
     - 1
     - 512
   * - up (r0, w1)
     - 2
     - 1,024
   * - up (r1, w0)
     - 2
     - 1,024
   * - down (r0, w1)
     - 2
     - 1,024
   * - down (r1, w0)
     - 2
     - 1,024
   * - up or down (r0), port B then port A
     - 2
     - 1,024
   * - Total
     - 11
     - 5,632

Each collar captures the read word in its own register, behind only the port
select, and compares it one cycle later. At the end of the test the collars'
results (ten bits each) are shifted into the status register in ``mbist_ctrl``.
That register changes only before done is set, so the TAP reads it once done is
seen. Entry and exit follow the interface specification, section MBIST, with
MEN and BIST_MEN low for one cycle on each side of the BIST_EN change, and
BIST_EN driven from a ``clk_core`` register.

Simulation model. The kit's model returns the old word on a same-address read
and write, which would hide every collision. Our own model of each macro drives
X on such a read, and every bench uses it. It also takes test options:

- ``+preset_clear=HEX`` stores HEX wherever a functional write of zero arrives
  through port A. ``test=saturate`` uses it in place of a long integration.
- ``+fault_macro`` and ``+fault_kind`` inject a stuck bit or a coupling fault
  into one macro for the MBIST tests.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 11 27 9 29 24

   * - Clock
     - Source
     - Period
     - Logic
     - Reset
   * - ``clk_core``
     - port ``clk_core`` (west)
     - 8.333 ns
     - FIFO read side, fold, NCOs, post-correlator, CRT, MBIST, macros
     - ``rst_n`` through ``rst_sync`` (core)
   * - ``clk_half``
     - ``clk_core`` through the ``clk_div2`` gate and ``clk_mux2``, generated
       on the mux output with edges 1, 2 and 5 of ``clk_core``
     - 16.667 ns
     - ``result_tx``, ``ul_nco``, ``ul_codegen``, uplink and status output
       registers
     - ``rst_n`` through ``rst_sync`` (half)
   * - ``out_clk``
     - generated on port ``out_clk`` from ``clk_half``, 25% duty
     - 16.667 ns
     - reference for ``out_*``, ``upl_*`` and ``sts_*``
     -
   * - ``smp_clk``
     - port ``smp_clk`` (west), both edges
     - 20 ns
     - ``smp_capture``, FIFO write side
     - ``rst_n`` through ``rst_sync`` (sample)
   * - ``tck``
     - port ``tck`` (south)
     - 50 ns
     - ``jtag_tap`` (TDO, the instruction and the MBIST request change on
       the falling edge)
     - ``trst_n`` only

``clk_core``, ``smp_clk`` and ``tck`` are mutually asynchronous. ``clk_half``
is made by a clock gate (``clk_gate`` with ``sg13g2_slgcp_1``) inside
``clk_div2``. The gate is enabled by the divider's toggle register in every
other core cycle and passes that cycle's core pulse, and ``clk_mux2`` follows
it. Every rising edge of ``clk_half`` is therefore a ``clk_core`` rising edge,
and its high phase is one core half period (25% duty). Each path between the
core and the 60 MHz domain is a full-cycle path, and zero-delay simulation
orders these crossings as silicon does. ``out_clk`` is ``clk_half`` forwarded,
high for 4.17 ns in every 16.67 ns, and it is captured outside on its rising
edge.

The asynchronous crossings are:

- ``smp_clk`` to ``clk_core`` through ``smp_fifo``.
- ``tck`` to ``clk_core`` for the MBIST request level, through ``sync_2ff``.
- ``clk_core`` to ``tck`` for the done flag through ``sync_2ff``, and for the
  MBIST status vector as a qualified hold register.
- Reset releases through ``rst_sync``.

Every asynchronous crossing is bounded by ``set_max_delay`` of one
``clk_core`` period (8.333 ns), with the reason written beside it in the
constraints.

Resets. ``rst_n`` is asserted asynchronously in all three of its domains and
released through one ``rst_sync`` per domain, in this order:

- Core. The ``clk_div2`` register is cleared by the core reset, so the phase of
  ``clk_half`` against ``clk_core`` is the same after every reset. After release
  the clear sweep runs.
- 60 MHz. ``clk_half`` only runs once the core is released, so this domain
  releases two ``clk_half`` edges later. Its reset sets the uplink park flag.
- Sample. The sample ``rst_sync`` takes the core's synchronized reset in place
  of ``rst_n``, so the FIFO is never written while its read side is in reset
  and slot 0 is never lost. It releases at the second ``smp_clk`` edge after
  the core's release, 28 to 57 ns after ``rst_n`` rises with both clocks
  running.

A domain held in reset alone (its clock stopped, or its release not yet reached)
accepts nothing at its ports, as the interface specification, section Resets,
states. ``trst_n`` resets the TAP alone, and a running MBIST then leaves through
the exit sequence. In ``test_mode`` each ``rst_sync`` passes its pin straight
through, so the tester holds every reset inactive in shift and can pulse it in
capture.

Clock gating
------------

On the workload of release 1.3, the clock tree took 37.49 mW and the registers
31.01 mW of 92.93 mW, so three quarters of the power went into clocking
registers. Most of them hold still in most cycles. At full input a fold unit
takes a sample in 5 of 12 core cycles, and release 1.3's workload folded in a
quarter of them, while the MBIST collars, the record register and the CRT combiner are
idle outside their short bursts. We gate these registers
and leave free those that clock in every cycle. The target is 79.0 mW on
release 1.3's workload, 15% below release 1.3.

The table below counts the registers of each unit in release 1.3's final
netlist (revision B), with their power and the power of the leaf clock buffers
that drive them, on the workload. The active fraction is the duty of the
register that carries the unit's enable today, and the saving is the idle
fraction of the unit's register and leaf power. The tree above the gates keeps
toggling and is not counted.

.. Generated by scripts/power_plan.py from release 1.3, revision B.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Register power (mW)
     - Leaf clock power (mW)
     - Enable
     - Active fraction
     - Saving (mW)
   * - Fold S4 to S8 data, A units
     - 768
     - 4.38
     - 2.55
     - read enable, S4 and write valid bits
     - 0.251
     - 5.18
   * - Fold S4 to S8 data, B units
     - 768
     - 4.44
     - 2.62
     - read enable, S4 and write valid bits
     - 0.251
     - 5.28
   * - Fold phase counters
     - 42
     - 0.18
     - 0.13
     - carry
     - 0.025
     - 0.30
   * - MBIST collars
     - 437
     - 2.31
     - 1.48
     - BIST_EN, clear, shift and the compare pipeline
     - 0.000
     - 3.80
   * - Clock correlators
     - 368
     - 1.85
     - 1.38
     - fold or start at S2
     - 0.251
     - 2.41
   * - Record register
     - 487
     - 2.35
     - 1.95
     - record load
     - 0.000
     - 4.30
   * - Result transmitter record, free (60 MHz)
     - 607
     - 1.58
     - 1.27
     - 
     - 
     - 
   * - CRT combiner
     - 168
     - 0.77
     - 0.65
     - state not IDLE, or a start
     - 0.007
     - 1.41
   * - MBIST controller and status
     - 143
     - 0.74
     - 0.54
     - controller busy, status load
     - 0.000
     - 1.28
   * - Configuration registers
     - 119
     - 0.62
     - 0.43
     - register write or commit
     - 0.000
     - 1.06
   * - Downlink and uplink NCOs, free
     - 694
     - 3.44
     - 2.43
     - 
     - 
     - 
   * - Post-correlator control, and lanes with their own gates
     - 1,298
     - 4.13
     - 2.25
     - 
     - 
     - 
   * - Fold valid and bypass flags, free
     - 119
     - 0.66
     - 0.40
     - 
     - 
     - 
   * - Other, free
     - 887
     - 3.56
     - 2.10
     - 
     - 
     - 

Total 92.94 mW, clock tree 37.41 mW, expected saving from the gates 25.03 mW.

The leaf buffers are ``sg13g2_buf_16`` throughout. They take 20.2 mW of the
tree's 37.4 mW, 14.8 mW of it internal power, for about eight registers each.
Leaf buffers sized for that load save power in every branch, gated or free,
and are the clock tree's part of the target (section Clock tree below).

Gates. Every gate is ``clk_gate`` (``sg13g2_slgcp_1``), placed in the unit it
serves and named ``u_gate_<group>``. Its enable comes from registers of the same
clock through at most two levels of logic, except where the table names
another clock. A group loads at the edge given, where Ek is the edge of the
section Fold pipeline.

.. list-table::
   :header-rows: 1
   :widths: 22 32 46

   * - Gate
     - Registers
     - Enable, and where it comes from
   * - fold phase
     - phase counter
     - the chip strobe of the s2 broadcast (its own load enable)
   * - fold read
     - sample and address in flight, at E3
     - the fold or dump read enable of s2, which is the macro's B_MEN
   * - fold capture
     - sample, address and captured word, at E4
     - the fold and dump select bits set at E3
   * - fold write 1
     - result register, at E5
     - the fold bit set at E4
   * - fold write 2 and 3
     - history registers 1 and 2, at E6 and E7
     - the valid bit of the register before them
   * - collar
     - every MBIST collar register
     - BIST_EN, clear, shift, or any bit of the collar's command and compare
       pipeline
   * - clock correlator
     - sums and count
     - a fold or start at s2, held two cycles more while the carries settle
   * - post-correlator slot, start, broadcast and peak
     - start capture, dump broadcast, merge and peak registers
     - a slot in IDLE, a dump word in any stage, the peak scan
   * - record and record peak
     - the result record
     - the record open and peak commit
   * - CRT sequencer
     - CRT datapath and state
     - state not IDLE, or a phase or delay start
   * - MBIST sequence and status
     - element, pointer, address and counters, and the status register
     - controller state not IDLE, and the status shift
   * - configuration
     - shadow and active copies in ``cfg_regs``, ``dl_nco`` and ``ul_nco``
     - a register write, or a COMMIT

The MBIST controller's state register, its request synchronizer, the done and
hold flags, every self-clearing stretch or delay register, the valid bits and
the post-correlator lanes' own gates stay as they are. The clear sweep runs on
the post-correlator's counter, which is free.

The 60 MHz domain has no gate. With gated branches behind ``clk_mux2`` (the
result transmitter's record and the uplink's acceleration), the tree builder
deepened the whole 60 MHz tree to 6.9 ns at slow in pnr11, against 4.95 ns in
release 1.3. The core register tree must trail the 60 MHz registers, so every
core branch would have needed about 4 ns more delay. The transmitter's record
(615 registers, about 3 mW on the workload) therefore stays free.

Where a register has its own load enable, the gate takes that enable over and
the register loads on every gated edge, so a stuck enable changes state and a
test sees it. The fold read, capture and write gates save power alone. Their
registers load in every cycle without the gate and are read only where the
valid bit of their stage is set, so an enable stuck high changes nothing and
one stuck low breaks every fold. The collar, clock correlator, broadcast, CRT
sequencer and MBIST sequence gates keep their registers' state
exactly as a free clock would, so an enable stuck high there changes nothing
either. Sign-off's mutant check replaces such a mutant by proof, and the
workload's power shows a lost saving.

Fold loop and bypass. Each stage's gate opens on the valid bit of the stage
before it, so a register loads exactly when a folded sample or a dump read
passes. A bypass operand is read only behind its valid bit. The result
register holds the sum written one edge before, and the two history registers
took their values at the edges where the valid bit before them was set. With
samples d = 1 to 5 cycles apart on one word, the operand is the one that the
table in section Fold pipeline gives, with the gates open or closed in the
cycles between. The first dump read after a gap opens the capture gate at E4
like a fold. The six-cycle bound from the FIFO read to the write at E6 holds,
because no gate adds a cycle.

Test. In shift, ``scan_en`` drives each gate's SCE and every gated register
shifts. In capture, ``scan_en`` is low and each gate opens on its functional
enable, which the shifted state sets, so the capture edge tests the enable
logic through the gated registers. The latch inside the gate is not scanned.
No gate adds a clock domain, so the lockup latches stay as planned.

Resets. Gated registers keep their asynchronous resets, which act without a
clock. Every enable is low after reset. A reset of one domain mid-traffic
clears its valid bits and closes its gates, and the data registers behind them
hold stale values that no valid bit selects.

MBIST. The collar gate opens with BIST_EN. At exit the collar still compares
the last read one edge after BIST_EN falls, since the read's command and
compare bits hold the gate open until the compare. The clear and the status
shift open it too, so the status of a fault at the last address read reaches
the controller.

Timing. An enable is launched from a register at a leaf and must reach the
gate's latch before the gate's own clock edge, which leads the gated registers
by the branch delay below the gate. The budget is the core period less 0.25 ns
of uncertainty, the branch delay and the gate's setup, against the launch's
clock-to-output and two gates of logic. The fold read gate's enable is the s2
broadcast, which crosses the fold units' side of the die and already drives
the macros' B_MEN, whose setup is tighter than the gate's. Sign-off times each
gate as a clock-gating check.

Drop. Gating lowers the clock power but not the power of the SRAM accesses,
adders and fold datapath, whose activity rises with the share of slots folded.
A drop read at a lighter load therefore does not bound it, and sign-off judges
the drop at the condition of section Power grid.

Clock tree. The tree builder hangs every gate on the register tree. The gated
registers, not the gates, are then balanced to their domain's register mean,
so the core launch still trails its 60 MHz capture by the skew set at the
core tree's root. The leaf buffers are sized for their
load (``sg13g2_buf_4``) and the tree builder adds no dummy loads.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 10 11 9 22 48

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - MBIST
     - Clocks
   * - ``func``
     - 0
     - 0
     - off
     - as in the clock table
   * - ``mbist``
     - 0
     - 0
     - on (case analysis on the BIST enable register)
     - as in the clock table, with the macros timed through their BIST ports
   * - ``jtag``
     - 0
     - 0
     - off
     - as in the clock table, with the TAP ports timed against ``tck``
   * - ``shift``
     - 1
     - 1
     - off
     - every clock port at 40 ns, with ``clk_half`` replaced by ``clk_core``
       through ``clk_mux2``
   * - ``capture``
     - 1
     - 0
     - off
     - as in ``shift``, with one clock domain pulsed in each capture cycle

``clk_mux2`` selects on ``test_mode``, which is static through shift and
capture. The 60 MHz domain therefore runs at the test clock in both and never
switches at a shift-to-capture edge. ``test_mode`` may change only while
``rst_n`` is asserted.

In the layout the mux's test input takes ``clk_core`` from the trunk beside the
divider's gate, behind delay cells that give it the divided clock's arrival,
so that the 60 MHz registers keep the same place against the core registers in
every mode. Hung on a leaf of the macro tree, they came 0.58 ns later at fast
in the test modes than in ``func``, and the record path's D pins, whose hold
check stands while ``scan_en`` selects the scan input, took about 600 hold
delay cells in the shift session (pnr16 to pnr18 in the run records).

Timing corners are slow_1p08V_125C with maximum RC, typ_1p20V_25C, and
fast_1p32V_m40C with minimum RC. The kit's fast SRAM Liberty is characterized at
-55 C (fast_1p32V_m55C) and stands in for -40 C. Setup uncertainty is 250 ps and
hold uncertainty 50 ps in every mode, with a 5% OCV derate.

Test
----

Scan:

- Full scan in six chains from the north ``scan_in`` pads to the south
  ``scan_out`` pads, balanced within 10 flops of each other and ordered by
  placement, so scan nets stay under 5% of the routed signal wirelength.
- A lockup latch ``sg13g2_dllrq_1`` sits at every clock-domain change in a
  chain. The domains counted are ``clk_core``, the 60 MHz branch behind
  ``clk_mux2``, ``smp_clk`` and ``tck``. The latch's GATE_N takes the clock of
  the domain that launches into it without inversion, ahead of a falling-edge
  flop's clock inverter, so the latch is open in the low phase. Behind a
  rising-edge launcher it holds the old bit through the high phase in which
  the launching edge arrives. Behind a falling-edge launcher (the TAP's
  falling-edge registers into the 60 MHz registers) it passes the new bit
  after the launching edge and holds it across the capturing rising edge.
- The falling-edge flops (channel A capture in ``smp_capture``, and the TAP's
  ``tdo_c2p``, latched instruction ``ir_q`` and MBIST request) lead their
  chain. A falling-edge flop after a rising-edge flop of the same clock would
  take the same bit in the same cycle. Behind a lockup
  latch from another clock, the latch would open at the falling edge at which
  the flop samples, so the stage would rest on the skew between the two trees.
  Each falling group therefore goes whole to the chain whose ``scan_in`` pad is
  nearest (``smp_capture`` to chain 0, the TAP's to chain 5).
- The other flops are split by x into six stripes, west to east in the order
  of the pads, so that every chain has the same flop count with its falling
  group. Each clock group of a stripe is walked in serpentine bands, straight
  down or up, or down one half and back up the other. The group order and the
  walks are chosen with the two pads as fixed ends. Where the smaller groups
  sit at mid-height, the largest group may be cut into a north and a south part
  around them, at the cost of one more latch.
- A synchronizer's stages are stitched one after another. A chain changes
  domain or ends only after a last stage, never after a first stage.
- Long hops in shift are hold-sensitive and are fixed with hold buffers on the
  scan path, never on the functional path.
- The last flop of each chain drives its ``scan_out`` pad through an AND gate
  with ``scan_en``, so the port holds low outside shift, as the RTL has it.
- Capture pulses one clock domain per cycle (``clk_core``, then ``smp_clk``,
  then ``tck``). The ``smp_clk`` and ``tck`` trees are kept short for their
  pin timing and arrive about 4 ns before the ``clk_core`` tree, so a capture
  of every domain at once would need about 5 ns of hold delay on each
  crossing. Those paths are bounded as in ``func`` instead.

Chain ends. A chain cannot start nearer its ``scan_in`` pad than the closest
flop that may lead it (a falling-edge flop if the chain holds one), nor end
nearer its ``scan_out`` pad than the closest rising-edge flop that is not a
synchronizer first stage. A walk's first and last bands run across a stripe,
which is a sixth of the core width (321 um). We therefore require the head and
the tail to lie within a sixth of the core width of those closest flops,
measured from the pad pins. A hop across the die adds about the core height
(1875 um) and fails this bound. The two falling-edge heads sit by the west pads
and by the JTAG pads, so their ``scan_in`` routes are long and are timed as
inputs on the falling edge.

Clock gates are ``sg13g2_slgcp_1`` behind ``clk_gate``, with the test enable
(SCE) on ``scan_en``. The post-correlator lanes are gated off outside the dump.

Uplink park. ``upl_code``, ``upl_chip`` and ``upl_epoch`` are gated low after
their output registers while the park flag is set. ``test_mode`` parks them
directly and also sets the flag, and ``rst_n`` sets it. Only a COMMIT of
CONTROL with ``ul_enable`` set, while ``test_mode`` is low, clears it. Neither a
scan pattern nor the state it leaves behind can therefore key the exciter.

Hand-off covers the scan netlist with its chain order and test-mode settings,
and simulations on the final netlist of a shift through every chain and of
MBIST passing.

Pads
----

Pad cells are the kit's ``sg13g2_IOPad*`` (80 x 180 um, from the pad LEF) with
``sg13g2_Corner`` cells (180 x 180 um) and fillers. Inputs use
``sg13g2_IOPadIn``. The outputs timed against ``out_clk`` and ``out_clk`` itself
use ``sg13g2_IOPadOut30mA``, so that the pad delay appears in both the clock and
the data path. The other outputs use ``sg13g2_IOPadOut16mA``. Pads are listed in
order along each side, west and east from south to north, north and south from
west to east.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Side
     - Pads
     - Order
   * - west
     - 19
     - IOVDD, VDD, ``smp_data[0]`` to ``smp_data[5]``, ``smp_clk``,
       ``smp_frame``, ``smp_data[6]`` to ``smp_data[11]``, ``clk_core``, VSS,
       IOVSS
   * - east
     - 19
     - IOVSS, IOVDD, ``upl_epoch``, ``upl_chip``, ``upl_code``, VSS,
       ``out_valid``, ``out_data[0]`` to ``out_data[3]``, ``out_clk``,
       ``out_data[4]`` to ``out_data[7]``, IOVDD, VDD, IOVSS
   * - north
     - 14
     - IOVDD, ``scan_in[0]`` to ``scan_in[2]``, VDD, VSS, ``scan_in[3]`` to
       ``scan_in[5]``, ``scan_en``, ``test_mode``, IOVSS, VDD, VSS
   * - south
     - 24
     - IOVSS, VDD, ``scan_out[0]`` to ``scan_out[2]``, VSS, IOVDD,
       ``scan_out[3]`` to ``scan_out[5]``, ``rst_n``, VDD, VSS, ``sts_busy``,
       ``sts_dump``, ``sts_ready``, ``sts_error``, IOVSS, ``tck``, ``tms``,
       ``tdi``, ``tdo``, ``trst_n``, IOVDD

That is 52 signal pads, 12 core supply pads (six VDD, six VSS) and 12 I/O supply
pads, 76 in all. The sample pads are centred on band 2 with ``smp_clk`` in the
middle of the bus. On the east and north sides the signal pads stay clear of the
keep-out, and only supply pads sit beside it. The JTAG pads are at the east end
of the south side, below the TAP.

The south side is the longest. Its 24 pads need 1,920 um between the corner
cells, which is the core width plus twice the core-to-pad clearance. With a
60 um clearance the core must stay at least 1,800 um wide. The core of run5 is
1,920.96 um wide.

Floorplan
---------

The core area is (standard-cell area + macro area) / 0.52. In pnr3 (the
frozen RTL with Han-Carlson carry trees) the standard cells that reach the
floorplan, with the synthesis buffers removed, cover 0.700 mm2, which gives
(0.700 + 1.180) / 0.52 = 3.616 mm2. At an aspect ratio of 0.97, snapped to the
row and site grid, the core is 1,928.64 x 1,874.88 um (496 rows) with a
utilization of 0.520 at floorplan. Each side of the ring adds 140 um for the
seal ring and bond pad, 180 um of pad cell and the 60 um clearance, snapped to
the grid, so the die is 2,688.96 x 2,638.44 um. run5, with Yosys's own carry
trees, had 0.685 mm2 of cells and a core of 1,920.96 x 1,867.32 um, and the
positions below are still those of run5.

The macros are unrotated, R0 with pins down or MX with pins up, so their Metal2
pins are reached in the preferred direction. They sit in five rows of two,
flush with the west core edge. The west macro of each row starts at x = 0 and
the east macro at x = 782.88, so the corridors of all five rows share one 80 um
vertical channel (x = 702.83 to 782.88). The 256-word rows end at x = 1,485.71
and with the 40 um halo at 1,525.71, so the east column is about 395 um wide.

Pins on tracks. The signal pins are Metal2 rectangles 0.26 um wide on the
macro's own 0.51 um pitch, at the pin edge, and the Metal2 tracks run every
0.48 um from x = 0. The pitches repeat together only every 8.16 um, so no
origin puts more than 9 pin centres of the 376 (512x32) or 372 (256x32) on a
track centre. Each master is therefore shifted east of its site-grid origin by
the multiple of 5 nm, under one track pitch, that puts the most pin centres on
a track centre, then the most pins that hold a 0.20 um wire on a track, then
the least shift: 0.21 um for the 512x32 macro (centres on track 2 to 9, wire on
track 49 to 55) and 0.13 um for the 256x32 macro (6 to 9, 51 to 58). R0 and MX
keep the x of every pin, so one shift serves both. "Flush west" means within
this shift of the core edge.

The height left by the macro rows and the back-to-back gap, 976.87 um in run5,
is split between the bands in the ratio 340:360:260, which gives 346.0, 366.3
and 264.6 um. Row origins are then snapped to the 3.78 um row grid. The table
gives the positions in run5, from the core origin.

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 50

   * - Row or band
     - y (um)
     - Orientation
     - Contents
   * - R5
     - 1,644.30 to 1,864.07
     - R0, pins down
     - B23, B19
   * - band 3
     - 1,384.37 to 1,644.30
     -
     - fold B23 and B19
   * - R4
     - 1,247.40 to 1,384.37
     - R0, pins down
     - B15, B11
   * - band 2
     - 880.94 to 1,247.40
     -
     - capture, FIFO, configuration, NCO B, clock correlator B, fold A7, B7,
       B15, B11
   * - R3
     - 743.97 to 880.94
     - MX, pins up
     - A7, B7
   * - gap
     - 703.97 to 743.97
     -
     - back-to-back gap, no cells
   * - R2
     - 567.00 to 703.97
     - R0, pins down
     - A15, A11
   * - band 1
     - 219.77 to 567.00
     -
     - NCO A, clock correlator A, fold A23, A19, A15, A11
   * - R1
     - 0 to 219.77
     - MX, pins up
     - A23, A19

The east column (x from about 1,526 to 1,921, below the keep-out) holds the read
merge, peak search, CRT, ``result_tx``, the uplink and ``mbist_ctrl``, with
``jtag_tap`` at its south end by the JTAG pads.

- Each channel's NCO, broadcast register and clock correlator sit in the band
  that holds most of its fold units. Only A7's broadcast and channel B's
  broadcast to band 3 cross a macro row, through the corridor.
- Halos are 40 um on every macro edge that faces logic (pin edges, the corridor
  and the east ends). The corridor and the back-to-back gap hold no cells.
- A lane holds one 41-bit sum, about 540 cells in a block synthesis of
  ``pc_lane`` (estimate), so the eight lanes are a small part of the logic and
  need no region of their own. They take the read word from the merge point
  through the pipelined broadcast. Global placement runs at a target density of
  0.60.
- The process-monitor keep-out is a square at the northeast core corner of at
  least a fifth of the core width, 0.2 x 1,928.64 = 385.728 um. That side is
  not on the 5 nm grid, and the rails that the power grid trims 0.22 um short
  of the Metal1 blockage ended off the grid (34 DRC markers in pnr3). The side
  is rounded up to whole sites, 804 x 0.48 = 385.92 um (x 1,542.72 to 1,928.64,
  y 1,488.96 to 1,874.88 from the core origin). Its west edge is then on the
  site grid, so the rows it cuts end exactly on it and the rails end on the
  5 nm grid. Rounding y up to whole rows instead (389.34 um) would leave a
  rectangle, so the square keeps 385.92 um in y, on the 5 nm grid, and the row
  it falls in is cut, as is any row whose top rail would come within the
  blockage's spacing. It is a hard placement blockage with routing blockage on
  Metal1 to Metal5 and no Metal5 strap inside. R5 ends at x = 1,508.37 with its
  halo, so no macro reaches it.
- Every coordinate the floorplan sets is on the 5 nm grid: pad locations,
  macro origins, row ends, the keep-out and the fences. The floorplan check
  also tests the power grid's wires.

Fold-unit fences. In pnr3 the placer split fold unit B15 over the bands on
both sides of its macro (263 cells below, 277 above), which cost -1.66 ns of
setup and put 318.6 fF on the SRAM DOUT pins against a 64 fF limit. Each fold
unit therefore has an exclusive fence on its macro's pin side, starting at the
first row past the 40 um halo, in two boxes: a strip of 8 rows (30.24 um) as
wide as the macro, rounded out to whole sites, for the registers and buffers at
the bit-sliced data pins, which span the macro's whole width; and a block of
45% of the macro's width, centred on it beyond the strip, for as many whole
rows as the unit still needs. The need is the area of the unit's named cells at
floorplan (10,460 to 13,590 um2) plus 50% for growth, at a density of 0.5 of
the fence's row area, so the fences start at 0.32 to 0.33. From floorplan to
the tree stage a group grows by about 30% (scan flops, SRAM input buffers,
ties): in pnr6's third start, with a 25% margin and a 5-row strip, the groups
held 13,800 to 17,800 um2 after the tree, and the rows at the pins overfilled
once the SRAM diodes were added (DPL-0017). The figures below are pnr6's.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 12 14 16

   * - Fence
     - Strip x, y (um)
     - Block x, y (um)
     - Rows
     - Cells (um2)
     - Density at floorplan
   * - A23
     - 0 to 685.92, 260.82 to 291.06
     - 188.64 to 497.28, 291.06 to 332.64
     - 8 + 11
     - 10,832
     - 0.32
   * - A19
     - 782.88 to 1,468.80, 260.82 to 291.06
     - 971.52 to 1,280.16, 291.06 to 332.64
     - 8 + 11
     - 10,881
     - 0.32
   * - A15
     - 0 to 703.20, 495.18 to 525.42
     - 193.44 to 509.76, 461.16 to 495.18
     - 8 + 9
     - 10,558
     - 0.33
   * - A11
     - 782.88 to 1,486.08, 495.18 to 525.42
     - 976.32 to 1,292.64, 430.92 to 495.18
     - 8 + 17
     - 13,592
     - 0.33
   * - A7
     - 0 to 703.20, 922.32 to 952.56
     - 193.44 to 509.76, 952.56 to 1,001.70
     - 8 + 13
     - 12,175
     - 0.33
   * - B7
     - 782.88 to 1,486.08, 922.32 to 952.56
     - 976.32 to 1,292.64, 952.56 to 986.58
     - 8 + 9
     - 10,460
     - 0.33
   * - B15
     - 0 to 703.20, 1,179.36 to 1,209.60
     - 193.44 to 509.76, 1,145.34 to 1,179.36
     - 8 + 9
     - 10,558
     - 0.33
   * - B11
     - 782.88 to 1,486.08, 1,179.36 to 1,209.60
     - 976.32 to 1,292.64, 1,118.88 to 1,179.36
     - 8 + 16
     - 13,151
     - 0.33
   * - B23
     - 0 to 685.92, 1,580.04 to 1,610.28
     - 188.64 to 497.28, 1,542.24 to 1,580.04
     - 8 + 10
     - 10,783
     - 0.33
   * - B19
     - 782.88 to 1,468.80, 1,580.04 to 1,610.28
     - 971.52 to 1,280.16, 1,538.46 to 1,580.04
     - 8 + 11
     - 10,832
     - 0.32

Coordinates are core coordinates. A unit's group holds its named cells
(everything under ``u_fold_<unit>`` but the macro: its registers, collar,
read-data capture registers and the ties of its macro's constant inputs) and
the SRAM input buffers that placement adds at its macro's pins. A register
that synthesis merged with other units' (it keeps one unit's name but reaches
another unit) stays out. The unit's anonymous logic, and the buffers of
repair, the clock tree and hold repair, stay free: the timing-driven placer
keeps them beside the fence. In pnr4b and pnr5 the anonymous logic joined the
fence too (cells whose whole fanout ends at the unit, and cells whose
connections go mostly to it), and the fold loop's gates were then strung along
the strip: placement trials on pnr5's netlist gave -1.02 to -4.11 ns with the
logic in the fence and -0.51 ns with named cells only (``runs/pnr6.rst``).
The scan stage remakes every register, so every stage runs ``join_fences``
(``flow/regions.tcl``) before global and detailed placement. It takes in only
cells that lie within 50 um of the fence, so it never drags a cell across the
chip.

The global placer of this OpenROAD runs a placer per fence, and two of its
habits are worked round in ``fenced_global_placement``. Each fence's placer
counts the keep-out's placement blockage (149,000 um2) against its own free
area, so every fence had a negative target density and diverged (GPL-0302,
GPL-0305); the blockage is lifted during global placement, when the keep-out
holds no rows anyway. The timing-driven and routability passes start on the
overflow averaged over the eleven placers without weight, so they came at
iteration 5 on a heap, and the resizer failed on it (RSZ-2008). The placement
therefore runs once without those modes and then again from its result with
them.

The floorplan check reports, for each fold unit, the share of its cells on the
pin side (the band from the pin edge to the next macro row), leaving out cells
that also reach another unit. A fenced unit has all of them in its fence, so
the share is 100% unless a fence leaks or is missing. Of a unit's own cells,
the ones that serve logic outside its band are the collar's status registers
(``fail_q`` and nine ``fail_addr_q``, 10 of about 510, 2%), which pnr3 put by
their reader in band 1. The bound allows these and as many again, 1 - 2 x 2%
= 96%, taken down to 95%. pnr3 fails it on B15 (46.6%), A7 (90.9%, its address
pipeline drawn to channel A's broadcast in band 1) and B11 (94.9%). The read
side has no allowance: every cell on a DOUT net, and every register behind one,
must be on the pin side (15 of 66 were not in B15 in pnr3).

Signals route on Metal1 to Metal5 only. The macros block Metal1 to Metal4, so
traffic between bands uses the corridor and the east column.

Power grid
----------

- Metal1 followpins on every standard-cell row.
- Metal5 horizontal straps over each macro, tied to its vertical Metal4 supply
  pins (VDD!, VSS!, VDDARRAY!), spaced to leave Metal5 tracks between them.
- TopMetal1 vertical and TopMetal2 horizontal straps over the whole core,
  reaching the followpins and the Metal5 straps through via stacks.
- A core ring on TopMetal1 and TopMetal2, tied to the six VDD and six VSS pads.
  The ring and the top straps may pass over the keep-out.

The requirement is a static drop under 2% per rail at 1.25 times the power of
both channels folding at full rate, with the uplink and output running. We
take that as both channels folding every slot in back-to-back integrations (a
record leaving while the next integration folds). Static drop is linear in
current, so we hold the drop at that power itself, fed at the pads, to
2% / 1.25 = 1.6%. The second integration of the workload bench run
(``test=workload``), which sign-off's power window selects, is that condition.
The chip is one level, so the whole budget belongs to it.

Timing budgets
--------------

Cell figures below are derived here from the slow_1p08V_125C views (the SRAM and
standard-cell Liberty, and sg13g2_io slow_1p08V_3p0V_125C for pads) at a 0.1 ns
input slew, with a 23 fF load on standard cells, unless a run is named.

SRAM read path. B_CLK to B_DOUT is 6.62 ns for the 512x32 macro at 10 fF,
6.95 ns with the 5% derate. The capture flop sits at the pins (about 0.05 ns of
wire) and needs 0.35 ns of setup. Against 8.333 - 0.25 = 8.083 ns that leaves
8.083 - 6.95 - 0.05 - 0.35 = 0.73 ns. The MBIST collar's capture register has
the port select in front of it (about 0.5 ns), which leaves only 0.23 ns, so
the ``mbist`` mode binds. We clock the macros about 0.5 ns early by useful
skew, which raises these margins to about 1.2 ns and 0.7 ns. The early clock also covers the macro inputs' hold
requirement, which is 0.85 ns for the address and 1.03 ns for the data at sharp
slews and reaches 1.38 ns at slow ones. It costs 0.5 ns on the input setup,
where the Liberty asks for at most 0.97 ns (MEN and WEN at slow slews) and the
address and data setup are negative.

Fold loop. The loop runs from the result register through the three-entry
compare, the bypass select, the 32-bit adder and the saturation clamp back to
the result register.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step (cells)
     - Delay
   * - clock to Q, ``sg13g2_sdfrbpq_1``
     - 0.44 ns
   * - 9-bit compare, xnor2, nand3, nor3
     - 1.13 ns
   * - select buffer and one-hot AND-OR select
     - 0.80 ns
   * - 32-bit prefix adder, xor2, five carry levels, xor2
     - 2.27 ns
   * - overflow detect, buffer and clamp mux
     - 1.19 ns
   * - subtotal with 5% derate
     - 6.12 ns
   * - local wire (estimate)
     - 0.30 ns
   * - setup, ``sg13g2_sdfrbpq_1``
     - 0.35 ns
   * - total against 8.083 ns
     - 6.77 ns

The slack is about 1.3 ns even with the compare in the loop. The compare is in
fact made at s4 and registered, because every address it needs is known a cycle
earlier, so the loop as built is about 5.6 ns. The kit's standard-cell library
has no full-adder cell. A ripple
adder built from xor2 and a21o bits (0.28 ns per carry) would take about 9.4 ns,
so synthesis must produce a prefix adder, and the first synthesis report shows
whether it did.

DDR input. Each word changes 1.0 to 4.0 ns after its launching edge and is
captured by the opposite edge 10 ns later. Setup leaves
10 - 4.0 - 0.25 = 5.75 ns for the data path's excess over the clock path plus
the flop's setup. Hold leaves 1.0 - 0.05 = 0.95 ns for the clock path's excess
over the data path plus the hold time. Both paths start in the same
``sg13g2_IOPadIn`` type (0.16 to 0.21 ns), so the capture flops sit at the pads
on a short ``smp_clk`` tree that must arrive no more than about 0.9 ns after the
data.

Forwarded clock outputs. ``out_clk`` and the data go through the same
``sg13g2_IOPadOut30mA`` type (4.1 ns and a 2.4 ns transition at 10 pF), so the
pad delay cancels. Setup allows the data to trail ``out_clk`` at the ports by
16.667 - 7.5 - 0.25 = 8.92 ns, against about 0.6 ns of clock to Q and local
route. Hold (output delay 0) needs the data to trail by 50 ps, which the output
register's clock to Q (0.20 ns at the fast corner) gives only when the
``out_clk`` pad input and the output registers are fed from the same
``clk_half`` leaf. Only the rising edge of ``out_clk`` is a timing reference,
because its high phase is a single core half period (4.17 ns).

JTAG. TDI and TMS arrive at most 15 ns after ``tck``, leaving
50 - 15 - 0.25 = 34.75 ns. Their 1 ns minimum allows a ``tck`` tree of about
1.3 ns beyond the pad, which is why the TAP sits by its pads. TDO is launched on
the falling edge and has 25 - 15 - 0.25 = 9.75 ns for the tree, clock to Q,
route and the ``sg13g2_IOPadOut16mA`` pad (4.3 ns at 10 pF), about 6 ns in all.

Scan. With 40 ns test clocks, 10 ns input and output delays and 250 ps
uncertainty, a chain that starts on a rising-edge flop has 29.75 ns from
``scan_in``, and one that starts on a falling-edge flop has 20 - 10 - 0.25 =
9.75 ns for the route from the north pads to the west capture flops (about
2 mm). ``scan_out`` has 29.75 ns for the tree, the last flop, the route and the
16 mA pad. ``scan_en`` fans out to every scan flop within a full period.

Dump. The dump reads ``2 x sum(16 L ceil(L / LANES))`` words over the two
channels. Passes run back to back, so the dump takes little more than its
reads, and its limit at each lane count is the reads plus 280 core cycles:

.. list-table::
   :header-rows: 1
   :widths: 15 35 20 20

   * - ``LANES``
     - Passes per channel (23, 19, 15, 11, 7)
     - Reads
     - Limit
   * - 4
     - 6 + 5 + 4 + 3 + 2
     - 10,880
     - 11,160
   * - 5
     - 5 + 4 + 3 + 3 + 2
     - 9,056
     - 9,336
   * - 6
     - 4 + 4 + 3 + 2 + 2
     - 7,968
     - 8,248
   * - 7
     - 4 + 3 + 3 + 2 + 1
     - 7,136
     - 7,416
   * - 8
     - 3 + 3 + 2 + 2 + 1
     - 5,920
     - 6,200
   * - 9
     - 3 + 3 + 2 + 2 + 1
     - 5,920
     - 6,200
   * - 10
     - 3 + 2 + 2 + 2 + 1
     - 5,312
     - 5,592
   * - 11
     - 3 + 2 + 2 + 1 + 1
     - 4,960
     - 5,240
   * - 12
     - 2 + 2 + 2 + 1 + 1
     - 4,224
     - 4,504

Eight lanes is the smallest count that keeps the dump within 6,200 core
cycles. The bench measures 5,974 to 5,980 core cycles from the ``sts_dump``
window at eight lanes (``test=workload`` and ``test=saturate`` on the RTL),
within 6,200, and 10,934 to 10,940 at four lanes, within 11,160. Channel B's
peak search and CRT finish a few tens of cycles later without holding the
memories.

MBIST. The test takes 11 x 512 = 5,632 cycles. Entry adds about 10 (two
synchronizer cycles, the drain and the idle cycles around BIST_EN), and exit
with the 100-bit status shift about 100, so about 5,750 cycles pass from the
request to done. Simulation of the RTL gives 5,752 core cycles from the TAP
update to done, and ``test=mbist`` measures 6,160 core cycles of ``sts_busy``
including the clear sweep. Both are well within 20,000.

Accumulator headroom. A full-scale signal that follows the code and averages
zero puts 2 s x 50 Msps / (7 x 16) = 892,857 samples of 2048 into the average
bin of the 7-chip component, 1.83e9, which is below 2^31 = 2.15e9. At 17 samples
per chip (2.94 Mchip/s) bin 0 gets two samples of every chip. A full-scale
constant input then adds 2 x 2.94e6 / 7 x 2048 = 1.72e9 per second to it and
saturates after 2.15e9 / 1.72e9 = 1.25 s. The adder saturates and sets the
component's overflow flag, so 2 s holds for zero-mean input only.

CRT period. The component lengths 2, 7, 11, 15, 19 and 23 are pairwise coprime,
and their product is 1,009,470 chips. In 1/16 chip this is 16,151,520, which
fits the 3-byte delay fields of the record.

Status
------

The RTL is frozen at commit da3712e. The reports since then (pnr3 and its
sign-off run) call for changes to constraints, placement and the clock tree,
and none to the RTL. A later RTL change needs a reason from a report, a review
or a failing test. At freeze, 52% starting utilization gives a core of
1,928.64 x 1,874.88 um and a die of 2,688.96 x 2,638.44 um (pnr3).

Figures in this note that name a run come from it, and bench figures name
their test. The others are derived here from the datasheets and Liberty views.

``LANES`` is 8. The standard-cell count is already above 32,000 at 4 lanes, so
the lane count was set by the dump limit, not by the size target. Synthesis
at 8 lanes with the flow's delay-oriented ABC script gives 36,828 standard
cells, pads and buffers aside (run6), against 34,612 at 4 lanes and 39,894 at
12. That is 15% above the planned 32,000 and within the size limit. The target
is not met, and nothing was padded or cut to approach it.

Placed at 8 lanes, run6 meets the trial target of 5% of the period at the slow
corner in ``func`` (WNS -0.21 ns, TNS -0.32 ns, ideal clocks), and its global
route has no overflow.

With Han-Carlson carry trees (run9) synthesis gives 38,309 cells, 20% above
the planned 32,000, and the
placement meets the period with ideal clocks. After routing, pnr3 misses
setup by 1.28 ns at the slow corner, in ``u_fold_b15``, whose logic the placer
split over the bands on both sides of its macro (``runs/pnr3.rst``).
