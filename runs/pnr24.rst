pnr24 and pnr25: the mended RTL laid out, and the collar registers in their fences
===================================================================================

Two faults of the RTL were mended at 2ed6f2b. A result record handed to the
transmitter just before an MBIST hold stayed in RECORD_VALID through the whole
hold, since ``rec_taken`` was honoured only outside it, and ``result_tx``
loaded it again each time ``out_valid`` fell: 4 to 38 copies for an Update-DR
6 to 8 core cycles before the record's first byte. And the sample domain took
the raw ``rst_n``, so with ``clk_core`` stopped it left reset alone, filled the
FIFO and toggled the lost-slot flag for a core still in reset (``sts_error``
high, start slots off by 8). ``tests/extra/georgina_handshake_tb.sv`` fails on
789ff22 in all three of its runs and passes on 2ed6f2b. The workload case
became the drop limit's condition at 690c007.

pnr24: the mended RTL with the flow as it stood
-----------------------------------------------

pnr24 is ``make signoff THREADS=7 ECO_ROUNDS=1`` in a fresh clone of 2ed6f2b,
from its synthesis on. Its tree read -1.312 ns of setup (TNS -9.38 ns) at slow
after the hold sessions and +0.042 ns of hold at fast, with 1,645 hold delay
cells, against ctsE's 1,305 on the RTL before (``runs/pnr16.rst``). The route
had 0 router violations after 1,595 s of detailed routing, and its extraction
(the ECO round's input) read:

.. code-block:: text

   round 1 input route
   flow_slow max wns -2.018 tns -137.002
   flow_slow min wns -0.654 tns -51.685
   flow_fast min wns -0.187 tns -3.919
   slew_and_capacitance_violations 89

pnr24r is pnr24's route finished without the ECO round (``FINISH_INPUT=route``,
fill, GDS, views) and then signed off in full with b255712's sign-off
configuration and benches (the handshake bench, the listed reset crossing and
the workload window), at seven threads. Own
checks: the shift simulation passed through six chains of 1,251 flops and the
four-state simulation passed, but ``check-floorplan`` failed:

.. code-block:: text

   FAIL fold unit b15: 622 of 622 cells (100.0%) on the pin side (south), 38 shared left out,
        32 of 71 read-side cells off it, bound 95% and none

The 32 cells are ``u_fold_b15``'s collar read multiplexers (``a22oi_1``), placed
north of the macro with the collar's ``read_word_q`` registers, 40 to 75 um past
its far side from the ``B_DOUT`` pins. Those registers stay out of the fence
because each collar's read data reaches the next unit's ``shift_in`` register
through the MBIST status chain, and the placer took them toward that unit. On
789ff22's placement the multiplexers lay on the pin side and only the registers
past the far side (``runs/pnr19.rst``), so the check had passed there and in CI;
the placement moved with the new netlist. A CI run of
any commit with this placement would have failed, so pnr24 was stopped in its
ECO round.

Sign-off 1.6d on pnr24r gave SIGNOFF FAIL with 24 items passed, failed slack,
clocks and electrical, and the routing ``top_layer`` tool row open. DRC had 0
markers (3,208 s), LVS passed, antennas passed, and so did the bench, gate
simulation, coverage, mutants, equivalence and crossings. Setup read -2.018 ns
at slow in ``func`` and ``jtag``, -1.644 ns in ``mbist``, and hold -0.945 ns at
slow and -0.262 ns at fast, as a route before any ECO round.

Power and drop at the drop limit's condition
--------------------------------------------

Sign-off's power item takes the workload bench's second integration (75,072 to
346,387 ns, both channels folding every slot, the uplink running and the first
integration's channel B record leaving). On pnr24r's final database:

.. list-table::
   :header-rows: 1

   * - Figure
     - pnr24r, drop condition
     - pnr18 route, old workload
     - release 1.3, old workload
   * - Power
     - 72.80 mW
     - 58.96 mW
     - 92.93 mW
   * - Clock tree
     - 19.48 mW
     - 18.21 mW
     - 37.49 mW
   * - Sequential
     - 17.60 mW
     - 15.30 mW
     - 31.01 mW
   * - Combinational
     - 9.52 mW
     - 7.76 mW
     - 6.73 mW
   * - SRAM macros
     - 15.87 mW
     - 7.28 mW
     - 7.27 mW
   * - Pads
     - 10.33 mW
     - 10.42 mW
     - 10.42 mW
   * - Static drop, worst rail
     - 0.77% (9.23 mV)
     - not run
     - 1.07% (12.9 mV)

The SRAM power doubles at full folding, as the read and write of every slot
now run in every slot. The drop, 0.77% against the limit of 1.6%, is judged
at that power; static drop scales with current, so 1.25 times it reads 0.96%.
pnr24r's database has the placement that ``check-floorplan`` rejects and no
ECO cells, so this is the figure of a route, not of a final layout.

pnr25: the collar registers back in their fences
------------------------------------------------

1028346 returns the fence rule of d738afe (a register stays free only if it
reaches another unit's macro or two of its registers) with place.tcl's two
legalizations searching 1,000 by 200 um. pnr25's placement passed
``check-floorplan`` with 0 of 64 read-side cells off the pin side in
``u_fold_b15``. Its tree then stopped with DPL-0017 on ``u_fold_a23``'s
``read_word_q[7]`` in the legalization after the balance cells, and with the
same search there (a115e63) it read -0.549 ns (TNS -20.2 ns) at slow after the
hold sessions and +0.050 ns of hold at fast, with 1,821 hold delay cells. The
route then stopped with DPL-0017 on ``u_fold_b7``'s ``write3_data_q[15]`` inside
``repair_antennas``, whose own legalization takes the default search. The fence
strips were 55 to 59% full at that point (probe on a copy of the build), so
the cause is the legalizer's handling of the fences, not their capacity.
Taking every fence member out of its group made it fail on 1,792 cells; with
the regions destroyed it inserted 229, 33 and 5 diodes and ``check_placement``
passed. The route stage now drops the regions first (21531a7).

pnr25r: pnr25's route signed off, and chain 5
---------------------------------------------

pnr25r is pnr25's route finished without the ECO round and signed off, as
pnr24r. ``check-floorplan`` passed (``u_fold_b15`` 0 of 64 read-side cells off
its pin side) and so did the four-state simulation. ``check-routed`` failed on
the SRAM clock lead, which the ECO round retunes (-0.088 to 1.410 ns against
0.50 +- 0.25 ns), and the shift simulation failed in chain 5:

.. code-block:: text

   FAIL chain 5 position 4 holds 0, expected 1
   FAIL chain 5 position 6 holds 1, expected 0
   SCAN SHIFT FAILED (620 mismatches)

Chain 5 starts at ``tdo_c2p``, the TAP's falling-edge flop, and the stitch
stage put a lockup latch between it and the 60 MHz registers. The latch takes
the launching flop's clock pin, which for a falling-edge flop is ``tck``
inverted, so it opens at the rising edge at which the 60 MHz registers sample:
the hop rested on the two trees' order, and in the zero-delay shift simulation
on the order of events, which pnr24r's netlist happened to give the other way.
A falling-edge launcher into a rising-edge flop of another domain already has
half a period of hold, so 331e856 leaves the latch out there, and
``check-floorplan`` now fails a latch in that place; on pnr25's stitched
database it reports ``lockup latch scan_lockup_5_1 in chain 5 opens at the
edge at which u_core.u_ul_codegen.chip_bit_q[0] samples``. The same structure
led chain 5 in the earlier layouts, where the shift simulation passed.

Sign-off 1.6d on pnr25r failed slack (setup -2.666 ns at slow), clocks and
electrical, with the routing tool row open; placement, antennas, grid,
parasitics, bench, power, drop, gate simulation, mutants and equivalence
passed.

pnr26 and pnr26r: the layout of the sources as they stand
---------------------------------------------------------

pnr26 is ``make signoff THREADS=7 ECO_ROUNDS=1`` of 331e856 from its stitch
stage, on pnr25's placement (the placement stages' inputs are unchanged since
1028346). Its tree equals pnr25's (-0.549 ns, TNS -20.2 ns at slow after the
hold sessions, +0.050 ns of hold at fast, 1,821 hold delay cells), and its
route had 0 router violations and 0 antenna violations after 1,338 s of
detailed routing. Its extraction read:

.. code-block:: text

   round 1 input route
   flow_slow max wns -4.314 tns -250.192
   flow_slow min wns -0.629 tns -53.545
   flow_fast min wns -0.322 tns -38.388
   slew_and_capacitance_violations 129
   detoured_nets 60 over_half_perimeter_um 42899 worst net22858 1295.4 um in guides 3636.0 um

The worst setup paths run from ``u_fold_b7``'s collar ``expect_q`` to its fail
flag and fail address (-4.314 to -3.698 ns, the launch clock behind the
collar gate 0.65 ns late) and along the post correlator's 32-bit slot counter
(``slot_count_q[2]`` to ``[31]``, -3.453 ns). pnr25's route of the same tree
read -2.666 ns, so the collar path moved with the detailed route alone.

pnr26's ECO round finished (2 h 24 min at seven threads, from the route's end
to ``eco.rpt``), and its finish stage was stopped in the GDS fill, so it has
no GDS and no sign-off. The round retuned the SRAM clock leads (0.125 to
1.587 ns before, 0.377 to 0.655 ns after, 50 swaps), put a buffer on two pad
inputs and split the overflow flag's net, and its extraction read:

.. code-block:: text

   after eco
   flow_slow max wns -1.695 tns -85.928
   flow_slow min wns -0.051 tns -0.051
   flow_fast min wns 0.047 tns 0.000
   slew_and_capacitance_violations 17

with 0 router violations, 0 open nets and 0 antenna violations. Its worst
setup endpoint was ``u_fold_a19``'s ``write1_data_q[17]`` (-1.70 ns).

pnr26r is pnr26's route finished without the ECO round and signed off, as
pnr24r, with the configuration of f1c648c. Own checks: ``check-floorplan`` and
``check-scan`` passed (8 lockup latches), the shift simulation passed through
six chains of 1,251 flops, the four-state simulation passed, and
``check-routed`` failed on the SRAM clock lead (0.125 to 1.587 ns against 0.50
+- 0.25 ns), which the ECO round retunes. ``make hold-cells`` was not run, since
it reads the ECO round's extraction.

Sign-off 1.6d gave SIGNOFF FAIL with 24 items passed, failed slack, clocks and
electrical, and the routing ``top_layer`` tool row open. These three now stand
in ``signoff/pending`` with the own ``check-routed`` and ``hold-cells`` rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - pnr24r
     - pnr25r
     - pnr26r
   * - check-floorplan
     - failed (``u_fold_b15``)
     - passed
     - passed
   * - Shift simulation
     - passed
     - failed (chain 5)
     - passed
   * - Setup, slow
     - -2.018 ns
     - -2.666 ns
     - -4.314 ns
   * - Hold, slow / fast
     - -0.945 / -0.262 ns
     - -0.576 ns at slow
     - -0.423 / -0.241 ns
   * - Slew and capacitance pins at slow, func
     - not read
     - 69 and 52
     - 66 and 49
   * - Power at the drop condition
     - 72.80 mW
     - 73.96 mW
     - 73.91 mW
   * - Static drop, worst rail
     - 0.77% (9.23 mV)
     - 0.77% (9.20 mV)
     - 0.77% (9.19 mV)
   * - DRC markers, LVS
     - 0, passed
     - 0, passed
     - 0, passed
   * - Signal wire
     - 3,843.7 mm
     - 4,078.4 mm
     - 4,079.3 mm

pnr26r's power splits into 19.97 mW of clock tree, 17.73 mW of registers,
10.03 mW of combinational cells, 15.87 mW in the SRAMs and 10.31 mW in the
pads (internal 49.50 mW, switching 24.40 mW), under the 79.0 mW goal. Its
drop, 0.77% against 1.6%, is measured at the required condition, but on a
route without ECO cells or closed timing, so it is the figure of this layout,
not of a signed-off one. Coverage stays at 99.1% of lines and 98.7% of
branches, mutants at 27 of 30 and 16 of 20 with the extra benches (86.7% and
80% by the design's own bench alone, sign-off's notes), and the bench at 0
samples lost and 5,978 dump cycles.

Not run or not checked: a finished GDS and sign-off of pnr26's ECO round,
``make hold-cells``, ``make clock-report``, the strict antenna deck and the
integration note's figure tables, which remain release 1.3's.
