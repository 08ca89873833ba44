Georgina-PNR design review
==========================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it: area and pad counts
against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. Only faults that could be shown
with a failing case were kept. Each was fixed in the plan, and no requirement
was eased. A later change of the architecture gets the same review and adds its
rows here.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At a delay of 1,000.5 chips, bins 15 of phase k and 0 of phase k+1 hold
       the same received chip, so independent peak searches pick the phase per
       component and the residues (0, 6, 10, 11, 13, 12) resolve to 151,766
       chips.
     - high
     - The fine bin is settled once per channel, and every component is
       correlated chip-aligned at that bin, with the bins below it counted
       toward the previous chip (interface specification, section
       Post-correlation). Case b below moved the source of the fine delay to
       the clock correlator.
     - ``test=crt`` at half-chip and other delays with noise
   * - 2
     - The first integration after a core reset folds onto uncleared SRAM, and
       power-up words near 2^31 swamp a 2 s signal, while a mid-integration
       reset leaves partial sums.
     - high
     - A clear sweep of all ten macros through port A (512 cycles) follows
       every core reset release, and no integration starts before it ends.
     - ``test=reset``
   * - 3
     - With one address counter on both ports, the last dump pass reads and
       clears each word in the same cycle, which silicon leaves undefined while
       the kit's model returns the old word.
     - medium
     - The zero is written one cycle behind the read, from the capture stage.
       Our own macro model drives X on a same-address read and write.
     - ``test=hazard`` with the X model, and ``test=workload``
   * - 4
     - At 17 samples per chip, bin 0 of the 7-chip component gets two samples
       per chip, and a full-scale constant input passes 2^31 after about 1.2 s.
     - medium
     - The fold adder saturates and sets a sticky overflow flag per memory in
       the record. The 2 s limit is stated for zero-mean input.
     - ``test=saturate``
   * - 5
     - If dropped slots skipped the NCO, the phase counters would stop for about
       2,470 slots of a dump while the received code moves about 148 chips.
     - medium
     - Every slot steps the NCOs, phase counters and clock phase, and only the
       read-modify-write is suppressed.
     - ``test=config``, delay continuity over two integrations with a packet
       between them
   * - 6
     - MBIST started over JTAG at full input rate changes BIST_EN on a ``tck``
       edge in the middle of fold writes, which the datasheet forbids for one
       cycle on each side, and ``trst_n`` does the same mid-element.
     - high
     - The TAP only requests. ``mbist_ctrl`` synchronizes the request, halts
       and drains, holds the enables low around a ``clk_core`` register that
       drives BIST_EN, and ends with the clear sweep.
     - ``test=mbist``
   * - 7
     - With the divider bypassed only in shift, ``clk_half`` runs at 80 ns in
       capture and the scanned divider state decides which flops capture.
     - high
     - ``clk_mux2`` selects on ``test_mode``, so ``clk_half`` is ``clk_core`` in
       shift and capture, and ``test_mode`` changes only under reset. In
       functional mode ``clk_half`` comes from a clock gate that passes every
       other core pulse.
     - ``shift`` and ``capture`` timing under runs/
   * - 8
     - March C- at one address per cycle reads and writes one address in the
       same cycle, and a write one address behind masks a coupling fault from
       cell 5 to cell 6.
     - high
     - Two cycles per address in read-write elements, 11 x 512 = 5,632 cycles.
     - ``test=mbist`` with an injected stuck bit and coupling fault
   * - 9
     - A placement-ordered chain leaves a FIFO pointer synchronizer after its
       first stage, so that stage drives a lockup latch as well as the second
       stage.
     - medium
     - A synchronizer's stages are stitched one after another, and a chain
       changes domain only after a last stage.
     - not covered yet, because no run so far stitches the chains
   * - 10
     - Scan leaves ones in the ``upl_*`` registers, and if ``test_mode`` falls
       before ``rst_n`` the uplink keys the exciter with a random code.
     - medium
     - A park flag set by ``test_mode`` and ``rst_n`` gates the outputs low,
       and only an uplink-enable COMMIT clears it. ``test_mode`` also gates
       them directly.
     - ``test=park``
   * - 11
     - The east column, about 0.66 mm2, would need 68 to 88% density to hold
       8 lanes of 16 sums and the shared logic while the bands sit near 23%.
     - high
     - Chip-aligned lanes hold one 41-bit sum each and no longer crowd the
       column. They are fed by a pipelined broadcast, and placement runs at a
       density of 0.60.
     - run5 under runs/ and ``scripts/check_floorplan.tcl``
   * - 12
     - A 40 um corridor offers about 99 usable vertical tracks for the 80 to
       100 nets between bands 1 and 2, so global route has no room left for
       detours.
     - medium
     - Each channel's NCO and clock correlator sit in the band of most of its
       fold units, and corridors are 80 um with 40 um halos.
     - global-route overflow and congestion map under runs/

Second reading
--------------

A second reading of the plan against the requirements found five more cases.
Each was fixed in the specification before any RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - a
     - The reported delay had no reference to the transmitted uplink code. The
       uplink NCO runs on the 60 MHz clock and the downlink on slots, so a 1 ppm
       offset between the two clocks at 3 Mchip/s moves the result by 3 chips
       per second.
     - high
     - The uplink and downlink positions are captured together at each
       integration's start slot, and the record reports
       ``tau = UL - DL + delta`` (interface specification, section Delay).
     - ``test=loopback``
   * - b
     - A fine delay taken from the bin profile is biased by uneven sample
       counts per bin even at exactly 3 Mchip/s. A sample advances 0.96 bin,
       and half-sine chips peaking at bin 3 give bin 0 the larger sum, an error
       of 3/16 chip.
     - high
     - The fine delay comes from the clock correlator's I and Q, and the
       chip-aligned correlation uses that bin.
     - ``test=finebias``
   * - c
     - In-band configuration took effect on a slot that depended on the clock
       phase, because a load reaching the NCO in cycle 4 could meet slots read
       in cycle 2 or 3.
     - medium
     - Writes go to shadow registers and take effect through COMMIT, applied at
       the commit slot and carried down the slot pipeline (implementation plan,
       section Fold pipeline).
     - ``test=phase``, ``test=config``
   * - d
     - MBIST during an integration or a dump could end in a record that looked
       valid but held sums from before and after the test.
     - high
     - MBIST entry abandons the integration and the dump and drops every
       record not yet complete. The next integration starts after the clear
       sweep.
     - ``test=mbist``
   * - e
     - "Rising edge carries channel A" did not say whether the rising edge
       launches or captures the word, and the two readings swap the channels.
     - medium
     - Channel A is the word launched by the rising edge and captured by the
       following falling edge, drawn as a waveform in the interface
       specification, section Sample bus.
     - ``test=phase``, which catches swapped channels

Changes after the review
------------------------

Seven changes were made during the implementation and the closure runs. We
worked cases through each in the same way before keeping it.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Change and the case worked through it
     - Severity
     - Outcome
     - Covered by
   * - f
     - The residue was first read at one bin half a chip from the edge, which
       uses a sixteenth of the samples. Correlating chip-aligned at the fine
       bin uses them all, so each lane needs one 41-bit sum instead of sixteen.
       The case that could break it: a channel's fine bin must be known before
       its first dump pass, and the clock sums settle five cycles after the
       last fold. The drain is eight cycles, and channel A's dump waits for its
       fine bin (about 60 cycles), so the dump still ends within 6,200 cycles.
     - medium
     - Kept. The worst peak margin of the crt test case rose from 5.2 to 27.6
       noise units in the reference model. The lanes are no longer most of the
       logic, so the cell count no longer follows ``LANES`` closely.
     - ``test=crt``, ``test=finebias``, ``FIGURE dump_cycles``
   * - g
     - ``clk_half`` was first taken straight from the divider register. A
       60 MHz register then sees a core register's new value from the same edge
       in zero-delay simulation, one cycle earlier than silicon. A clock gate
       after the divider makes every ``clk_half`` edge a core edge, so
       crossings are full-cycle paths. The case that could break it: the
       gated clock is high for 4.17 ns only, so ``out_clk`` has a 25% duty
       cycle, and the receiver must capture on the rising edge.
     - medium
     - Kept, with the duty cycle in the interface specification.
     - ``test=loopback``, ``test=park``, the ``func`` timing of every run
   * - h
     - Port budgets were first counted from the mean clock arrival at the
       port registers. On a padded die the interface specification gives the
       delays at the chip pins, where sign-off also times them, so the mean
       hid the whole clock insertion (4.6 ns on ``clk_core`` and 1.2 ns on
       ``smp_clk`` at slow). The case that could break it: at the pin edge,
       a scan input reaching a chain head near its pad meets a capture
       clock 3 ns later at slow, so it fails hold, and the falling-edge
       sample capture flops, which sat 1.1 ns behind the rising ones, leave
       the port-register window of 0.6 ns.
     - high
     - Every port delay counts from its clock at the clock pad. The flow's
       hold repair now sees the scan-input hold, the sample flops' inverter
       hangs on the pad net, and ``rst_n`` is bounded as an asynchronous
       input in shift and capture.
     - sign-off sdc, constrained, slack and clocks in every mode
   * - i
     - The placer was free to put a fold unit's logic on either side of its
       macro. The case that broke it: band 2 holds the logic of four units,
       so ``u_fold_b15`` spilled over its macro into band 3 (277 of 540
       cells), and its 24 read-data nets ran round the macro row (1.2 mm,
       319 fF against 64 fF, and -1.66 ns of setup).
     - high
     - Each unit has an exclusive fence on its macro's pin side, sized from
       its cell area. The floorplan check holds every unit to 95% of its cells
       on the pin side. In pnr5 every unit had all its cells there, but the
       strip-shaped fences, which also held the unit's anonymous logic,
       strung ``u_fold_b11``'s fold loop along 700 um, and its setup fell to
       -5.24 ns. Since pnr6 a fence is a strip along the pins plus a block
       beyond its centre, and it holds the unit's named cells only: the
       placed setup went from -1.02 to -0.07 ns, with every unit still
       100% on its pin side. The fold loops then missed setup only after the
       ECO's second route (-2.48 ns at sign-off, ``runs/pnr6.rst``).
     - ``make check-floorplan``, sign-off electrical and slack
   * - j
     - Chains were ordered by stripes with alternating group directions, so
       a chain could end at the north edge and cross the die to its south
       ``scan_out`` pad (2.3 mm on chain 4). The case that limits any order:
       a falling-edge group must lead its chain, so ``tdo_c2p`` at the TAP
       is always a head far from every north ``scan_in`` pad.
     - low
     - Group walks and order are chosen with the pads as fixed ends, and each
       falling group leads the chain whose ``scan_in`` pad is nearest. The
       scan check bounds each head and tail to one stripe width beyond the
       closest flop that may end there.
     - ``make check-scan``, the shift simulation
   * - k
     - ``scan_en`` was left to the flow's repair, since its setup belongs to
       the test modes. The timing-driven placement strung its 6,902 loads on
       chains of up to 60 ``sg13g2_buf_1``. The case that broke it: in
       capture the enable falls 10 ns into the 40 ns period and must reach the
       falling-edge capture registers within the half period; through the
       chains it arrived 28 ns after its pad (-18.5 ns at ``tdo_c2p``, pnr5).
     - high
     - The placement stage removes the chains and builds a balanced tree of
       four levels (``flow/trees.tcl``), so hold repair delays the whole
       enable at its root. In pnr6 capture setup passes at every corner
       (+1.87 ns at slow).
     - sign-off slack in capture
   * - l
     - A clock gate sat by its enable logic while the tree builder put the
       gated tree's root at the centre of its registers. The case that broke
       it: lane 3's gate, the kit's only size, drove 295 um of clock wire
       (1.40 ns of slew at slow), so the lane's result registers sat 1.8 ns
       from the port-register mean in capture (1.2 ns allowed).
     - medium
     - The tree stage buffers every clock gate output that reaches further
       than one leaf cluster, before the branches are balanced. In pnr6 the
       clocks check passes in every mode and corner.
     - sign-off clocks in every mode
   * - m
     - The ECO stage cleared every signal wire after its repair and routed the
       design again, because an incremental route had stopped on wires that it
       could not read back. The case that broke it: in pnr6 the first route
       read -0.50 ns of setup, and the second, different route left -2.16 ns,
       78 slew and capacitance misses, an antenna net and a net that the
       extraction split in two.
     - high
     - Extraction runs in a session of its own, since it reorders the wires
       in the database and the router could not read them back. The ECO's two
       rounds keep the first route's wires and route only the nets that they
       change, the nets whose wires cross a changed cell, and those that the
       router's markers name. The repair sees hold in the shift and capture
       modes as well, and the first round retunes the SRAM clock chains on the
       routed wires (``runs/pnr7.rst``). In pnr7 the first round
       kept 53,072 nets' wires and its route ended with no marker; sign-off
       then read setup -0.265 ns (pnr6 -2.48 ns), and hold, parasitics,
       DRC and LVS passed. Still open: the nets that the round's antenna
       rounds left without wire were routed by a last session, which ended
       with 9 router markers (none in the DRC decks) and one antenna net.
     - sign-off slack, electrical, antenna, parasitics and drc; ``make
       check-routed``
   * - n
     - The ECO's repair saw less than the route would give. The cases that
       broke it, on pnr7's and pnr8's first route: a net that the repair
       changed had no wire at all, since no estimate source was set after the
       extraction was read (0 fF where the route had 0.44 pF); 42 nets were
       split for fanout that only the antenna diodes gave them, one of which
       became pnr7's antenna net; 60 rebuffer cells in series made one path
       -1.42 ns; nets that detour round the macros stayed over 300 fF, since
       ``repair_design`` judges their Steiner estimate; and the antenna rounds
       moved neighbours and left 155 nets open.
     - high
     - Changed nets get placement estimates; diodes come off for
       ``repair_design`` and go back on the gate that each guards; rebuffer
       chains are removed and setup repaired by sizing alone; nets still over
       their capacitance limit are split with a buffer for their far loads;
       the ``test_mode`` pad gets a buffer at its pin; antenna rounds lock
       every other cell (``runs/pnr8.rst``).
     - sign-off slack, electrical and antenna; the ECO's open-net count
   * - o
     - The flow judged its extraction at the kit's nominal capacitance, where
       sign-off takes 1.12 times it at slow and 0.88 times it at fast. The case
       that broke it: pnr8b's ECO left six nets at 269 to 293 fF, which
       sign-off read at 301 to 326 fF against 300. The round's own reroute
       then lengthened five nets over the limit in the trial on pnr8's first
       route (205 to 279 fF of wire on one), and its route passes left four
       Metal2 spacing markers that rerouting the marked nets did not clear.
     - high
     - Every session that times a corner on extracted wires reads it at that
       corner's capacitance; a capacitance round after the last ECO round
       resizes each driver still over its limit; the mend stage routes again
       every net within 2 um of a marker that a round left
       (``runs/pnr9.rst``).
     - sign-off electrical; the ECO's marker count
   * - p
     - Sign-off timed the standard cells with the flow platform's copy of the
       slow, typical and fast views (revision 0.1.3), while the flow, its own
       checks and the hand-off views read the kit's (revision 0.1.4). The case
       that broke it: pnr9 passed sign-off at +0.047 ns of setup, and the same
       build timed by sign-off with the kit's views read -0.163 ns at slow
       (``signoff run --only timing``, signoff 1.6d).
     - high
     - Sign-off reads the kit's views, named under each ``[[corner]]``, so the
       flow and sign-off time the same files with every margin kept. Release 1.1
       closes on them at +0.080 ns of setup and +0.046 ns of hold
       (``runs/release-1.1.rst``).
     - sign-off slack on the kit's views (release 1.1)
   * - q
     - Hold repair put its delay cells on the launching register's own net.
       It walks a hold path from its start and takes the first net with setup
       to spare, and the one-corner fast sessions see only fast setup. The
       case that broke it: in pnr9, ``hold27836`` (0.65 ns at slow) sat ahead
       of ``u_core.rec_data[433]``'s whole functional fanout for one scan hop
       and the 60 MHz record load, and the four worst setup endpoints at slow
       ran through it or through ``hold27060``. The clock relation made the
       need: with the trees balanced at slow, the 60 MHz registers came late
       at fast, and 809 of 1,990 delay cells sat on ``clk_core`` to
       ``clk_half`` paths.
     - high
     - Every hold repair first marks the nets with under 0.8 ns of slow setup
       untouchable, so the delay goes on the branch that needs it, and the
       core register tree is set 0.5 ns after the 60 MHz tree at slow. In
       release 1.1 no hold delay cell lies on a failing path, and the crossing
       takes 465 of 1,523 delay cells (``runs/release-1.1.rst``).
     - sign-off slack; delay cells by crossing (``make hold-cells``, release 1.1)

Clock gating review
-------------------

The clock gating change (implementation plan, section Clock gating) was read
against the requirements by a reviewer who had only the requirements and the
changed plan. The reviewer worked the fold loop and its bypass with gated
stages, the six-cycle bound from the FIFO read to the write, a reset of one
domain in mid-traffic, MBIST entry and exit with a fault at the last address
read, scan shift and capture through every gate, and the enable timing. The
six-cycle bound and scan held as written. Eight faults were found in the
plan's text, and each was fixed there.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - r
     - The plan opened the capture register, which takes B_DOUT at E4, on the
       s4 select bits, which are loaded at E4 themselves. Read that way, the
       gate opens at E5, and a sample with no fold in the slot before it adds
       to the previous captured word, while the first dump read after a gap
       returns a stale word and clears the wrong address.
     - high
     - Each gated group is listed by the edge at which it loads and the bit
       that opens it. The capture register opens at E4 on the fold or dump bit
       set at E3, the result register at E5 on the bit set at E4, and the
       history registers at E6 and E7 behind the result's and history 1's
       valid bits.
     - ``test=hazard`` (d = 1 to 4), the extra bench's fold distances 1 to 5
       with idle gaps, ``test=workload`` dumps
   * - s
     - "Controller busy" as the MBIST controller's enable would keep its state
       register from ever leaving IDLE on a request, so a TAP request would
       hang.
     - high
     - The controller's state register, its request synchronizer and its
       done and hold flags stay free. Only its element, pointer, address and
       exit and shift counters are gated, on a state other than IDLE, and the
       status register on its shift. The clear sweep uses the
       post-correlator's own counter, which is free.
     - ``test=mbist`` and ``test=mbist_fault``, with two MBIST runs back to
       back in the extra bench
   * - t
     - A configuration gate that opens on a write or COMMIT would stop
       registers that clear themselves, such as the two-cycle stretch of
       COMMIT bit 2, so the uplink would reload on every 60 MHz edge.
     - medium
     - Only the shadow and active copies are gated. Stretch, delay and bus
       stage registers stay free.
     - ``test=config``, ``test=loopback``
   * - u
     - The plan gave "the record load" as the enable of both the core record
       register and the 60 MHz transmitter, and said every enable comes from
       its own clock.
     - medium
     - The transmitter's gate opened on the core's record-valid level, which
       the core holds until the record-taken flag returns, or on
       ``out_valid``. The layout then dropped it (pnr11): with gated branches
       behind ``clk_mux2``, the tree builder deepened the whole 60 MHz tree,
       so the 60 MHz domain has no gate and every enable comes from its own
       clock.
     - ``test=workload`` records byte for byte, two records in each run
   * - v
     - The plan balanced each gate to its domain's register mean and also
       budgeted the enable on a gate 0.3 ns ahead of balanced leaves.
     - medium
     - The gated registers, not the gates, are balanced to their domain's
       mean, so each gate leads its registers by its branch delay, and the
       enable budget is taken from the tree that the layout reports.
     - sign-off clock-gating and hold checks, insertion by gate
       (``make clock-report``)
   * - w
     - The requirements set the drop at 2% of 1.25 times the power of both
       channels folding at full rate. With gates, full input opens the fold
       gates in 5 of 12 cycles against a quarter on the workload, so the
       workload's power no longer bounds that case.
     - medium
     - The drop limit stands at the specification's 1.6% at the power of
       both channels folding every slot, with the uplink and output running.
       The workload case's second integration is that condition, and
       sign-off's power window selects it (implementation plan, Power grid).
     - sign-off power and ir on the workload window (pnr24r: 0.77% at
       72.80 mW, ``runs/pnr24.rst``)
   * - x
     - An enable stuck high on a gate that only saves power passes every
       functional test, and the plan called those gates few while the collar,
       MBIST counter and transmitter gates also keep their state exactly.
     - medium
     - The plan lists every gate whose stuck-high enable changes no output.
       Sign-off's mutant check replaces such a mutant by proof, and the
       workload power run shows a lost saving.
     - sign-off mutants; sign-off power against the goal
   * - y
     - The plan said the post-correlator lanes are gated outside the dump,
       while the power table counted them as free.
     - low
     - The table's row says that the lanes carry their own gates already.
     - sign-off power by instance
