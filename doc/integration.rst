Georgina-PNR integration and test
=================================

Georgina-PNR is a PN ranging correlator in IHP SG13G2, built as one flat
level, ``georgina``, that holds its own 76-pad ring and seal ring. Two 50 Msps
downlink channels arrive on a DDR sample bus and are folded into ten two-port
SRAM accumulators at the 120 MHz core clock. After each integration the chip
reports the round-trip delay as a 76-byte record on an 8-bit port with a
forwarded 60 MHz clock, and it drives the CCSDS uplink ranging code on three
pins. The die is 2,688.96 x 2,638.44 um around a core of 1,928.64 x
1,874.88 um. Test access is full scan in six chains and MBIST of the ten macros
over JTAG. Registers, records and pin behaviour are specified in the interface
specification.

The design is not signed off. The last whole run, pnr6 (``make signoff`` of
01514c0 on a clean checkout), built every stage up to the GDS and the hand-off
views. ``make`` then stopped in our routed check, because the SRAM clocks were
out of their window, and the simulations on the final netlist and the
sign-off run were run on their own with the commands that ``make signoff``
runs. The sign-off run ended in ``SIGNOFF FAIL``, and what it left open is
listed under `Open at hand-off`_. Every figure that a run produced is kept in
the tables that name the run, so that a later run can replace them.

pnr7 (``runs/pnr7-signoff.rst``), pnr8b (``runs/pnr8b-signoff.rst``) and
pnr9 (``runs/signoff.rst``) changed only the ECO stage, which keeps the first
route's wires, and pnr9 the SPEF views as well: their stages before the ECO
match pnr6's, and the pads, macros and scan chains below are the same. Their
timing, clock and electrical figures, in the README and in those run records,
are not yet carried into the tables of this document, which stay pnr6's.
pnr8b and pnr9 add one buffer behind the ``test_mode`` pad.

Pad map
-------

Each pad is a kit cell ``sg13g2_IOPad<Cell>`` (80 x 180 um) with a
``bondpad_70x70`` on TopMetal2, and ``sg13g2_Corner`` and ``sg13g2_Filler*``
cells close the ring. West and east are listed from south to north, north and
south from west to east, in the order that ``flow/floorplan.tcl`` places them.
The ``final.def`` of make signoff at f8cec62, of pnr5 and of pnr6 have the
same order, cells and positions. The bond pad positions are the pin shapes of
``georgina.lef``.

===  ================  ======  =====  ===============  ======  =======
No.  West              Dir     Cell   East             Dir     Cell
===  ================  ======  =====  ===============  ======  =======
1    IOVDD             supply  IOVdd  IOVSS            supply  IOVss
2    VDD               supply  Vdd    IOVDD            supply  IOVdd
3    ``smp_data[0]``   in      In     ``upl_epoch``    out     Out30mA
4    ``smp_data[1]``   in      In     ``upl_chip``     out     Out30mA
5    ``smp_data[2]``   in      In     ``upl_code``     out     Out30mA
6    ``smp_data[3]``   in      In     VSS              supply  Vss
7    ``smp_data[4]``   in      In     ``out_valid``    out     Out30mA
8    ``smp_data[5]``   in      In     ``out_data[0]``  out     Out30mA
9    ``smp_clk``       in      In     ``out_data[1]``  out     Out30mA
10   ``smp_frame``     in      In     ``out_data[2]``  out     Out30mA
11   ``smp_data[6]``   in      In     ``out_data[3]``  out     Out30mA
12   ``smp_data[7]``   in      In     ``out_clk``      out     Out30mA
13   ``smp_data[8]``   in      In     ``out_data[4]``  out     Out30mA
14   ``smp_data[9]``   in      In     ``out_data[5]``  out     Out30mA
15   ``smp_data[10]``  in      In     ``out_data[6]``  out     Out30mA
16   ``smp_data[11]``  in      In     ``out_data[7]``  out     Out30mA
17   ``clk_core``      in      In     IOVDD            supply  IOVdd
18   VSS               supply  Vss    VDD              supply  Vdd
19   IOVSS             supply  IOVss  IOVSS            supply  IOVss
===  ================  ======  =====  ===============  ======  =======

===  ==============  ======  =====  ===============  ======  =======
No.  North           Dir     Cell   South            Dir     Cell
===  ==============  ======  =====  ===============  ======  =======
1    IOVDD           supply  IOVdd  IOVSS            supply  IOVss
2    ``scan_in[0]``  in      In     VDD              supply  Vdd
3    ``scan_in[1]``  in      In     ``scan_out[0]``  out     Out16mA
4    ``scan_in[2]``  in      In     ``scan_out[1]``  out     Out16mA
5    VDD             supply  Vdd    ``scan_out[2]``  out     Out16mA
6    VSS             supply  Vss    VSS              supply  Vss
7    ``scan_in[3]``  in      In     IOVDD            supply  IOVdd
8    ``scan_in[4]``  in      In     ``scan_out[3]``  out     Out16mA
9    ``scan_in[5]``  in      In     ``scan_out[4]``  out     Out16mA
10   ``scan_en``     in      In     ``scan_out[5]``  out     Out16mA
11   ``test_mode``   in      In     ``rst_n``        in      In
12   IOVSS           supply  IOVss  VDD              supply  Vdd
13   VDD             supply  Vdd    VSS              supply  Vss
14   VSS             supply  Vss    ``sts_busy``     out     Out16mA
15                                  ``sts_dump``     out     Out16mA
16                                  ``sts_ready``    out     Out16mA
17                                  ``sts_error``    out     Out16mA
18                                  IOVSS            supply  IOVss
19                                  ``tck``          in      In
20                                  ``tms``          in      In
21                                  ``tdi``          in      In
22                                  ``tdo``          out     Out16mA
23                                  ``trst_n``       in      In
24                                  IOVDD            supply  IOVdd
===  ==============  ======  =====  ===============  ======  =======

There are 52 signal pads and 24 supply pads, six each of VDD, VSS, IOVDD and
IOVSS. The result, ``out_clk`` and uplink outputs use the 30 mA cell so that
the pad delay appears in the clock and in the data. The ``sts_*`` pins are
timed against ``out_clk`` as well but use the 16 mA cell, and in pnr6
``sts_error`` is the slowest output to follow ``out_clk`` (see `Figures of the
last run`_). ``tdo`` is a plain output and is driven at all times, never high
impedance.

Supplies and power grid
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 10 30 26 34

   * - Net
     - Pads
     - Level
     - Feeds
   * - VDD
     - W2, E18, N5, N13, S2, S12
     - 1.20 V (1.08 to 1.32 V over the corners)
     - standard cells, SRAM ``VDD!`` and ``VDDARRAY!``, pad ring core rail
   * - VSS
     - W18, E6, N6, N14, S6, S13
     - 0 V
     - standard cells, SRAM ``VSS!``, pad ring core rail
   * - IOVDD
     - W1, E2, E17, N1, S7, S24
     - 3.3 V (3.0 to 3.6 V over the corners)
     - pad ring only
   * - IOVSS
     - W19, E1, E19, N12, S1, S18
     - 0 V
     - pad ring only

The core grid is fed at the six VDD and six VSS pads:

- A core ring on TopMetal1 and TopMetal2, 5 um wide at 2 um spacing and
  4.5 um outside the core, joined to those pads.
- Straps over the whole core, TopMetal1 vertical and TopMetal2 horizontal,
  2.2 um wide at a 75.6 um pitch.
- Metal1 followpins (0.44 um) on the standard-cell rows, reached from
  TopMetal1 by via stacks.
- Metal5 straps (2 um at a 20 um pitch) over each SRAM, tied to its Metal4
  supply pins and to TopMetal1.

Nothing of the grid lies on Metal2 to Metal5 outside the macros. The
requirement is a static drop under 2% per rail at 1.25 times the workload
power. Static drop is linear in current, so we hold it to 2% / 1.25 = 1.6% at
the workload power itself, fed at the pads. The workload power and the drop
of the last run are in `Figures of the last run`_.

Clocks and resets
-----------------

``clk_core``, ``smp_clk`` and ``tck`` are mutually asynchronous.

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 60

   * - Pin
     - Period
     - Duty
     - Use
   * - ``clk_core``
     - 8.333 ns
     - 50%
     - core, SRAMs and MBIST on the rising edge, and the 60 MHz domain through
       a divider gate, whose high phase is the ``clk_core`` high phase
   * - ``smp_clk``
     - 20 ns
     - 50%
     - Both edges are used. The rising edge launches channel A, captured on
       the following falling edge, and the falling edge launches channel B,
       captured on the following rising edge
   * - ``tck``
     - 50 ns
     - 50%
     - TAP on the rising edge, ``tdo`` changes on the falling edge
   * - ``out_clk``
     - 16.667 ns
     - 25%
     - output, forwarded from the 60 MHz domain and high for 4.167 ns. Only
       its rising edge is a timing reference

The 60 MHz domain passes every other core pulse through a clock gate, so each
``out_clk`` rising edge is a ``clk_core`` rising edge. One channel A word and
the channel B word after it form a slot in the sample FIFO.

Pin timing budgets (``flow/sdc/budgets_func.sdc``, 10 pF board load on all
outputs) are given at the chip pins, against each clock at its clock pad. The
test modes use the same reference.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Pins
     - Reference
     - Budget at the pins
   * - ``smp_data[11:0]``, ``smp_frame``
     - launching edge of ``smp_clk``, either edge
     - change 1.0 to 4.0 ns after the edge
   * - ``out_data[7:0]``, ``out_valid``, ``upl_*``, ``sts_*``
     - ``out_clk`` rising
     - receiver setup and board skew up to 7.5 ns, receiver hold 0 ns, so the
       data must trail ``out_clk`` by 0.050 to 8.917 ns
   * - ``tms``, ``tdi``
     - ``tck`` rising
     - arrive 1 to 15 ns after the edge
   * - ``tdo``
     - ``tck`` rising (launched on the falling edge)
     - receiver setup and board up to 15 ns, hold 0 ns

Resets are asserted asynchronously. ``rst_n`` is released through a two-flop
synchronizer in each of its three domains, and ``trst_n`` acts on the TAP
alone. Both pins are timed as asynchronous inputs in every mode, shift and
capture included, with 8.333 ns from the pin to every synchronizer and flop
they reach and no hold check (``flow/sdc/resets.sdc``). In the test modes the
tester releases them with the clocks stopped.

.. list-table::
   :header-rows: 1
   :widths: 16 10 34 40

   * - Domain
     - Reset
     - Release
     - Pins and state during and after reset
   * - ``clk_core``
     - ``rst_n``
     - second ``clk_core`` rising edge after ``rst_n`` rises
     - the 512-cycle clear sweep of all ten SRAMs follows, and ``sts_ready``
       rises after it
   * - 60 MHz
     - ``rst_n``
     - second ``clk_half`` rising edge, and ``clk_half`` only starts once the
       core is released
     - ``out_clk`` low while the core is in reset, ``out_valid``,
       ``out_data`` and ``sts_*`` low, uplink park flag set
   * - ``smp_clk``
     - ``rst_n``
     - second ``smp_clk`` rising edge after ``rst_n`` rises
     - FIFO emptied, slot 0 is the first slot written after release
   * - ``tck``
     - ``trst_n``
     - at the TAP flops without a synchronizer, with ``tms`` high
     - Test-Logic-Reset, IR holds IDCODE, MBIST request dropped, ``tdo`` low

The status pins lag the core state by up to four ``out_clk`` cycles. In
``test_mode`` the synchronizers are bypassed and ``rst_n`` reaches the flops
directly.

Scan test
---------

Test settings (``scan_modes.txt``):

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - Pin
     - Function
     - Shift
     - Capture
   * - ``test_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - ``rst_n``
     - 1
     - 1
     - 1
   * - ``trst_n``
     - 1
     - 1
     - 1
   * - ``clk_core``, ``smp_clk``, ``tck``
     - as above
     - one 40 ns waveform on all three, 50% duty, rising edge at 0 ns
     - one domain pulsed per capture cycle, ``clk_core``, then ``smp_clk``,
       then ``tck``
   * - ``scan_in[5:0]``
     - unused
     - changes 5 ns after the rising edge
     -
   * - ``scan_out[5:0]``
     - held low
     - strobed before the next rising edge
     - held low

``test_mode`` must change only while ``rst_n`` is low. The tester raises it
with ``rst_n`` low, then releases ``rst_n`` and holds it high through shift
and capture. With ``test_mode`` high, ``clk_mux2`` runs the 60 MHz domain and
``out_clk`` on the ``clk_core`` pin, so those flops shift and capture with
``clk_core``. The ``smp_clk`` and ``tck`` trees are kept short for their pin
timing and arrive well before the ``clk_core`` tree, so a capture of all
domains at once would need several nanoseconds of hold delay on each crossing.
The tester therefore pulses one domain per capture cycle in the order above,
which the capture-mode constraints assume.

Each ``scan_out`` pad is driven through an AND gate with ``scan_en``
(``scan_out_gate_<chain>``), so it is low outside shift. The uplink outputs
``upl_code``, ``upl_chip`` and ``upl_epoch`` are held low by ``test_mode``
directly and by the park flag, which ``test_mode`` and ``rst_n`` set. Only a
COMMIT of CONTROL with ``ul_enable`` set, while ``test_mode`` is low, clears
the flag, so no scan state can key the exciter after the test. The other
outputs are not parked. ``out_data``, ``out_valid``, ``sts_*`` and ``tdo``
come from flops in the chains and toggle in shift, and ``out_clk`` runs with
the test clock.

``scan_chains.txt`` lists one element per line as ``chain position instance
clock edge``, position 1 next to ``scan_in``. A lockup latch has ``lockup``
in the edge column, the launching clock, and the position of the flop before
it. The latches are ``sg13g2_dllrq_1`` (``scan_lockup_<chain>_<position>``)
with GATE_N on the clock of the launching flop, one at each change of clock
domain. In this file ``clk_half`` is the 60 MHz branch behind ``clk_mux2``,
which is ``clk_core`` in test.

Chains of pnr6 (``scan_chains.txt`` and
``scan_modes.txt``, chain k from ``scan_in[k]`` to ``scan_out[k]``):

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 52 20

   * - Chain
     - Flops
     - Shift clocks
     - Clock groups in order (flops)
     - Lockup latch after flop
   * - 0
     - 1,149
     - 1,148
     - ``smp_clk`` fall (13), ``smp_clk`` rise (251), ``clk_core`` (885)
     - 264
   * - 1
     - 1,149
     - 1,149
     - ``clk_core`` (1,074), ``smp_clk`` (2), ``clk_half`` (73)
     - 1,074 and 1,076
   * - 2
     - 1,150
     - 1,150
     - ``clk_core`` (1,107), ``clk_half`` (43)
     - 1,107
   * - 3
     - 1,149
     - 1,149
     - ``clk_core`` (954), ``clk_half`` (184), ``tck`` (11)
     - 954 and 1,138
   * - 4
     - 1,149
     - 1,149
     - ``clk_core`` (838), ``clk_half`` (251), ``tck`` (60)
     - 838 and 1,089
   * - 5
     - 1,149
     - 1,148
     - ``tck`` fall (1), ``tck`` rise (58), ``clk_half`` (217),
       ``clk_core`` (873)
     - 59 and 276

That is 6,895 scan flops and 10 lockup latches. Chains 0 and 5 begin with
falling-edge flops, the 13 channel A capture flops (``fall_a_q``) and the
``tdo`` register (``tdo_c2p``). They take ``scan_in`` on the falling edge, so
their first bit reaches ``scan_out`` one rising edge early, and a load needs
one shift clock fewer than the chain has flops.

The chains are ordered on the placed database with their pads as fixed ends,
so each chain starts near its ``scan_in`` pad on the north side and ends near
its ``scan_out`` pad on the south side. A falling-edge group must lead its
chain, and it goes whole to the chain whose ``scan_in`` pad is nearest. The
``tdo`` register therefore heads chain 5, although it lies 2,619 um from
``scan_in[5]`` in pnr6. The distances below are pnr6's (``stitch.rpt``),
Manhattan, from the pad pin to the flop centre:

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Chain
     - Head from ``scan_in`` (um)
     - Tail to ``scan_out`` (um)
     - Longest hop (um)
   * - 0
     - 1,154
     - 370
     - 426
   * - 1
     - 344
     - 845
     - 665
   * - 2
     - 521
     - 867
     - 413
   * - 3
     - 709
     - 1,075
     - 464
   * - 4
     - 1,050
     - 1,039
     - 269
   * - 5
     - 2,619
     - 1,142
     - 162

JTAG and MBIST
--------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary
scan. Capture-IR loads ``0001``, and Test-Logic-Reset selects IDCODE.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, 0x1475_2001 (version 0x1, part 0x4752, manufacturer field
       0x000, bit 0 set), and 0x2475_2001 (version 0x2) in revision B
   * - MBIST_CTRL
     - 1000
     - 1 bit, the MBIST request level, which Capture-DR loads
   * - MBIST_STATUS
     - 1001
     - 102 bits, captured on Capture-DR, all zeros until done is set
   * - BYPASS
     - 1111
     - 1 bit, also selected by any other code

MBIST runs March C- on all ten macros in parallel at ``clk_core``, 11 x 512 =
5,632 cycles of test, followed by the clear sweep. A production test runs it as
follows:

1. Reset the TAP with ``trst_n`` low (``tms`` high) or five ``tck`` cycles with
   ``tms`` high. ``rst_n`` is high and ``clk_core`` runs.
2. Optionally read IDCODE and compare with 0x1475_2001, or 0x2475_2001 on
   revision B.
3. Load MBIST_CTRL and shift a 1. Update-DR raises the request.
4. Wait for ``sts_busy`` to fall, or read MBIST_STATUS until bit 0 is set. Keep
   ``tck`` running, because done reaches the TAP through a two-flop
   synchronizer. Do not pass through Test-Logic-Reset, which drops the request
   and ends the test without setting done.
5. Load MBIST_STATUS and shift out 102 bits. The memories pass when bit 0
   (done) is 1 and bit 1 (any failure) is 0.
6. Load MBIST_CTRL and shift a 0. The request is a level, so this is needed
   before the next test.

MBIST abandons any integration in progress, and the chip starts again from the
clear sweep. A core reset while the request is set runs MBIST again after the
sweep that follows the reset.

MBIST_STATUS, bit 0 shifted out first:

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 16 38

   * - Macro
     - Instance
     - Address bits
     - Fail flag
     - Words
   * - (all)
     -
     - bit 0 done
     - bit 1 any
     -
   * - A7
     - ``u_fold_a7``
     - 2 to 10
     - 11
     - 256, bit 10 reads 0
   * - A11
     - ``u_fold_a11``
     - 12 to 20
     - 21
     - 256, bit 20 reads 0
   * - A15
     - ``u_fold_a15``
     - 22 to 30
     - 31
     - 256, bit 30 reads 0
   * - A19
     - ``u_fold_a19``
     - 32 to 40
     - 41
     - 512
   * - A23
     - ``u_fold_a23``
     - 42 to 50
     - 51
     - 512
   * - B7
     - ``u_fold_b7``
     - 52 to 60
     - 61
     - 256, bit 60 reads 0
   * - B11
     - ``u_fold_b11``
     - 62 to 70
     - 71
     - 256, bit 70 reads 0
   * - B15
     - ``u_fold_b15``
     - 72 to 80
     - 81
     - 256, bit 80 reads 0
   * - B19
     - ``u_fold_b19``
     - 82 to 90
     - 91
     - 512
   * - B23
     - ``u_fold_b23``
     - 92 to 100
     - 101
     - 512

The address field holds the first failing address of its macro, least
significant bit first, and is zero when the flag is clear. The first failing
address is that of the earliest read, in time, that returned a wrong word.
Each macro is ``u_core.<instance>.u_ram.g_macro.u_macro``. The cycle count on
the final netlist is in `Figures of the last run`_.

Process-monitor keep-out
------------------------

The process monitor goes into a square keep-out at the northeast corner of the
core. Its side is 0.2 times the core width, 0.2 x 1,928.64 = 385.728 um,
rounded up to whole sites (0.48 um), which gives 804 sites or 385.92 um. The
core origin lies at (380.16, 381.78) um in the die, that is 140 um of seal ring
and bond pad, 180 um of pad cell and 60 um of clearance, rounded up to the site
width in x and to the row height (3.78 um) in y. Every coordinate that the
floorplan sets is on the 5 nm grid. The figures below are those of pnr6
(``floorplan.rpt`` and the blockages of ``final.def``).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Value
   * - Core coordinates
     - x 1,542.72 to 1,928.64 um, y 1,488.96 to 1,874.88 um
   * - Die coordinates
     - x 1,922.88 to 2,308.80 um, y 1,870.74 to 2,256.66 um
   * - Blocked
     - cell placement, routing on Metal1 to Metal5, standard-cell rows and
       their rails
   * - May cross
     - the TopMetal1 and TopMetal2 power straps (the core ring runs just
       outside it)
   * - In ``final.gds``
     - fill only (Activ, GatPoly and metal squares), which must be cleared
       where the monitor is placed

The pads alongside the keep-out are the supply pads E17 to E19 and N14, and
the northern 28 um of E16 (``out_data[7]``). No macro reaches it. Note that
``georgina.lef`` carries one obstruction over the ring and core on all layers
from Metal1 to TopMetal2, so the keep-out is not open in the abstract, and the
monitor has to be merged into the layout itself.

The west edge lies on the site grid, and the rows that reach into the
keep-out end on it. The off-grid Metal1 markers of make signoff at f8cec62
were rail ends at its 385.728 um side. pnr5 and pnr6 have none.

Hand-off views
--------------

``make views`` writes ``build/georgina/views`` in one OpenROAD session per
corner and needs ``final.gds``, which ``make gds`` writes with the kit's seal
ring and our fill. The LEF, netlist and SDC come from the slow session.

.. list-table::
   :header-rows: 1
   :widths: 26 40 16 18

   * - File
     - Content
     - Corner or mode
     - Made by
   * - ``georgina.lef``
     - abstract, 2,688.96 x 2,638.44 um, 52 signal pins and the four supply
       nets (six ports each) on the TopMetal2 bond pads
     - none
     - pnr6
   * - ``georgina.v``
     - final netlist with scan chains, lockup latches and fill cells, and no
       supply ports
     - none
     - pnr6
   * - ``georgina.sdc``
     - constraints as read from ``flow/sdc/func.sdc``
     - ``func``
     - pnr6
   * - ``georgina_slow.lib``
     - timing model of the block
     - slow_1p08V_125C, ``func``
     - pnr6
   * - ``georgina_typ.lib``
     - timing model of the block
     - typ_1p20V_25C, ``func``
     - pnr6
   * - ``georgina_fast.lib``
     - timing model of the block (SRAM views at -55 C stand in for -40 C)
     - fast_1p32V_m40C, ``func``
     - pnr6
   * - ``georgina_slow.spef``, ``georgina_typ.spef``, ``georgina_fast.spef``
     - parasitics of the final database, all three from one extraction with
       ``IHP_rcx_patterns.rules``, with a capacitance unit of 1.12 (slow), 1
       (typical) and 0.88 (fast) times the nominal, as sign-off takes them
     - named by corner, same resistance
     - pnr9
   * - ``scan_chains.txt``
     - chain order and lockup latches
     - shift
     - pnr6
   * - ``scan_modes.txt``
     - test settings, chain lengths and shift clocks
     - shift, capture
     - pnr6
   * - ``build/georgina/final.gds``
     - layout with seal ring and fill
     - none
     - pnr6

The views carry the ``func`` constraints only. The test modes are constrained
by ``flow/sdc/shift.sdc`` and ``flow/sdc/capture.sdc``, and MBIST and JTAG by
``flow/sdc/mbist.sdc`` and ``flow/sdc/jtag.sdc``. The constraint files have
changed since make signoff at f8cec62. Port budgets count from the clock pad,
``rst_n`` and ``trst_n`` are asynchronous inputs in shift and capture as well,
and the clocks are propagated once the tree is built. pnr5 was the first whole
run on these files, and pnr6 uses them unchanged.

The netlists of pnr5 and pnr6 differ from earlier ones in ways that an
integrator will see:

- Every driven SRAM input has a buffer of its own (``sg13g2_buf_2``, named
  ``sram_input_<n>``) placed beside the pin, so the macro pin hangs on
  ``sram_input_<n>_net``. There are 1,086 of them in pnr6, and an antenna
  diode (``sram_diode_<n>``) sits on each of those nets.
- The named cells of each fold unit (its registers, collar and SRAM input
  buffers) lie in an exclusive region (``fold_<unit>``) on the pin side of the
  unit's macro, which no other cell may enter. Since pnr6 the region is an
  8-row strip along the pins, as wide as the macro, and a block of 45% of the
  macro width beyond it. The unit's combinational logic and the SRAM diodes
  are placed outside the region.
- Since pnr6, ``scan_en`` reaches its loads through a balanced tree of 994
  buffers in four levels (``scan_en_tree_<level>_<n>``), from
  ``sg13g2_buf_2`` at the leaves to ``sg13g2_buf_16`` at the root, instead of
  the chains of ``sg13g2_buf_1`` that placement makes.
- Since pnr6, a clock gate whose output net runs further than one leaf cluster
  (60 um) drives it through an ``sg13g2_buf_16`` (``clock_gate_out_<n>``). In
  pnr6 only the divider's gate, on ``u_core.clk_divided``, has one.

Figures of the last run
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 28 14 24

   * - Figure
     - Value
     - Limit
     - Run
   * - Power on the workload (``test=workload``, ``func``, typ_1p20V_25C)
     - 91.9 mW
     -
     - pnr6
   * - of which standard cells (clock tree 36.8, sequential 31.0,
       combinational 6.5 mW)
     - 74.3 mW
     -
     - pnr6
   * - of which SRAM macros
     - 7.3 mW
     -
     - pnr6
   * - of which pad cells
     - 10.4 mW
     -
     - pnr6
   * - Static drop, VDD, fed at the six VDD pads
     - 1.07% (12.9 mV)
     - 1.6% (19.2 mV)
     - pnr6
   * - Static drop, VSS
     - 0.835% (10.0 mV)
     - 1.6% (19.2 mV)
     - pnr6
   * - Result outputs after ``out_clk`` at the pins, slow corner
     - at most 3.599 ns (``sts_error``)
     - 8.917 ns
     - pnr6
   * - Result outputs after ``out_clk`` at the pins, fast corner
     - at least 0.359 ns (``out_data[1]``)
     - 0.050 ns
     - pnr6
   * - MBIST on the final netlist, ``sts_busy`` high (test and clear sweep,
       four starting states)
     - 6,160 core cycles (51.3 us at 8.333 ns)
     - 20,000 cycles
     - pnr6
   * - Shift through every chain on the final netlist
     - six chains of 1,149 to 1,150 flops, 0 flop mismatches
     -
     - pnr6
   * - Control outputs in reset and release on the final netlist
     - none unknown in 640 samples
     -
     - pnr6
   * - DRC (every deck with fill and density), LVS
     - 0 markers, LVS passed
     -
     - pnr6
   * - Strict antenna deck (``make antenna-strict``)
     - 4 input stages with markers, 2 of them at a ratio of 250.5 (over 220)
       and 2 at 201.6
     - 220
     - pnr6

The output delays come from our routed check on the final database. The power
comes from the activity of the whole ``test=workload`` bench (398.3 us) on the
final database with typical parasitics. The drop analysis leaves out the
current of the pad cells.

Open at hand-off
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Item
     - Figure
     - Run
   * - Core setup, ``func``, ``mbist`` and ``jtag``, slow
     - -2.48 ns in the fold loop of ``u_fold_b23`` (131 endpoints), from
       ``u_fold_b11.sample_s5[7]``, which also feeds that unit, through two
       ``sg13g2_buf_1`` driving 380 and 245 fF
     - pnr6
   * - Hold in shift and capture
     - -0.076 ns at fast, ``ul_index`` to ``start_ul_q``, 8 endpoints, and
       -0.030 ns at typical, ``rec_taken`` to ``rec_valid``, 2 endpoints
     - pnr6
   * - Slew and capacitance
     - 31 slew and 16 capacitance misses on long standard-cell nets at slow
       (``place24379/A`` 4.19 ns, ``fanout27889/X`` 652.4 fF); no SRAM pin is
       over its limit
     - pnr6
   * - Antenna
     - one net, ``_046345_`` into ``u_core.u_post_corr.band_q[0][63]``, at a
       Metal2 ratio of 249.5 (limit 200), which the strict deck finds at 250.5
     - pnr6
   * - Parasitics
     - one net, ``_039572_``, with partial parasitics in all three corners
     - pnr6
   * - SRAM clock lead
     - the ten SRAM clocks 0.040 to 0.711 ns ahead of the ``clk_core`` mean at
       slow, against 0.50 +- 0.25 ns, worst ``u_fold_b7`` ``B_CLK``
     - pnr6

The capture-mode setup and the clock pins, open in pnr5, pass in pnr6.
``scan_en`` now reaches the falling-edge capture registers with 2.21 ns to
spare at slow (pnr5: -18.5 ns), the worst clock pin has 45.9 ps of slew at
typical (limit 150 ps), and no port register in capture is more than 0.68 ns
from its clock's mean (limit 1.2 ns). The clocks check failed only on a
pending row under which nothing fails any more. Every other sign-off check
passed in pnr6: LVS and DRC, grid, power, drop, crossings, port budgets and
constraints, and gate-level simulation. The open item of the routing check
counts the TopMetal2 pins on the bond pads as wires above Metal5 and is a tool
row. Our routed check finds all signal and clock wires on Metal1 to Metal5.

Not checked
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Reason
   * - Drop on IOVDD and IOVSS, and the current of the pad cells on VDD and VSS
     - the analysis covers the supplies that feed logic and macros
   * - Dynamic drop
     - the drop is analysed static, with ideal supplies at the pads
   * - Glitch power
     - the activity comes from a simulation without cell delays
   * - Antenna at the inputs of ``bondpad_70x70``, ``sg13g2_IOPadOut30mA`` and
       ``sg13g2_IOPadOut16mA``
     - the LEF of the kit has no ANTENNAGATEAREA for them, so the router does
       not check them. The strict antenna deck, which reads the layout, found
       no marker there (pnr5 and pnr6)
   * - DRC and LVS inside the SRAM, pad, corner, filler and bond pad cells
     - they are checked as black boxes, and the 1,019 markers where a bond pad
       meets its I/O cell are not counted
   * - Slew and load at the 24 board-facing output pads
     - the 10 pF board load is above the Liberty limit of the pads (about 2.6 pF),
       though inside their delay tables, so only delay is judged
   * - RC corners in the SPEF views
     - ``flow/views.tcl`` extracts one process corner for all three views and
       scales only their capacitance (1.12 and 0.88), so the resistance is
       the same in every corner
   * - Scan patterns and fault coverage
     - the flow has no pattern generator, so the final netlist is checked by
       the shift simulation and by capture-mode timing only
   * - Process monitor
     - it is not part of this block, only its keep-out
