pnr27: the TAP's falling-edge update and a lockup latch at every clock change
=============================================================================

Two faults were mended. The TAP loaded MBIST_CTRL's request, and the
instruction, on the rising ``tck`` edge that leaves Update-DR (Update-IR),
where IEEE 1149.1 loads them on the falling edge in the Update state; with
``tck`` stopped low after that edge the request never rose. c753b83 makes
``ir_q`` and ``mbist_request`` falling-edge registers of ``tck`` (IDCODE and a
dropped request on the falling edge in Test-Logic-Reset). And the stitch stage
left out the lockup latch where a falling-edge flop launched into a
rising-edge flop of another domain; bb0a264 puts a latch at every clock
change, with GATE_N on the launching domain's clock ahead of a falling-edge
flop's clock inverter, and ``check-floorplan`` fails a chain that changes clock
without a latch, a latch inside one clock, or a latch whose GATE_N traces to
its launcher's clock through an odd number of inverters.

Function
--------

``tests/extra/georgina_handshake_tb.sv +test=tck_stop`` (9eb1a8c) shifts a 1
into MBIST_CTRL, stops ``tck`` low after its falling edge in Update-DR and
expects ``sts_ready`` to fall within 16 core cycles, MBIST and its sweep to end
with ``tck`` still stopped, and MBIST_STATUS to read done and clean once
``tck`` runs again. Run by hand with Verilator, as sign-off builds its
benches:

.. code-block:: text

   e7df60e's TAP:  CHECK FAILED: tck stopped in Update-DR: sts_ready still high
                   16 core cycles after the update of 1 (sts_busy 0)
   c753b83:        sts_ready fell 5 core cycles after the falling edge
                   MBIST and its sweep over 6156 core cycles later, tck still stopped
                   MBIST_STATUS reads done with every macro clean
                   BENCH PASS

``record_mbist`` on both channels and ``late_core_clock`` still pass on
c753b83. ``signoff run --only lock,design,bench,coverage,mutants -j 4`` on
9eb1a8c passed: bench 17 of 17 (MBIST 6,158 cycles, 2 fewer than before, since
the request now rises half a ``tck`` period earlier), coverage 99.1% of lines
and 98.5% of branches on the design's own bench, mutants with the same
survivors as before (27 of 30 and 16 of 20). No test shows the instruction
register's edge from outside, since any data register access that follows
needs rising ``tck`` edges.

The stitch stage on pnr26's placement
-------------------------------------

bb0a264's stitch stage was run on a copy of pnr26's placed database (the RTL
before c753b83), where chain 5 starts at ``tdo_c2p`` and goes on into the
60 MHz registers. It put in 9 lockup latches, one more than before, the new one
``scan_lockup_5_1`` with GATE_N on ``tck`` ahead of ``tdo_c2p``'s clock
inverter. ``make check-scan`` passed, the zero-delay shift simulation of the
stitched netlist passed through six chains of 1,251 flops, and
``make check-scan-selftest`` failed the check on a copy whose latch
``scan_lockup_1_1160`` was moved to ``tdo_c2p``'s inverted clock net::

   FAIL lockup latch scan_lockup_1_1160 in chain 1 is not clocked by its launching flop's uninverted clock

pnr27: the sources laid out
---------------------------

pnr27 is ``make build/georgina/final.gds views picture THREADS=7
ECO_ROUNDS=1`` in a fresh clone of bb0a264 with an empty build folder; the
later commits change no input of the layout stages. Synthesis gave 37,812
logic cells (38,100 before), and the floorplan's utilization was 0.525.

Chain 5 now starts with the TAP's six falling-edge registers
(``mbist_request``, ``ir_q[3:0]``, ``tdo_c2p``) and goes on into ``tck``'s
rising-edge registers, with a latch only where it changes to ``clk_core``. So
pnr27 has 9 lockup latches and no falling-edge launcher into another clock; the
latch on the uninverted clock behind a falling-edge launcher was built and
simulated on pnr26's placement only (above).

The tree stage read -3.231 ns of setup (TNS -78.5 ns) at slow after the hold
sessions and +0.050 ns of hold at fast, against pnr26's -0.549 ns. Its worst
path, ``u_dl_nco_b.accel_q[0]`` to ``rate_q[4]``, runs through a chain of about
60 ``sg13g2_buf_1`` rebuffer cells that the tree stage's setup repair left. The
route had 0 router and 0 antenna violations after 2,221 s of detailed routing,
and its extraction read:

.. code-block:: text

   round 1 input route
   flow_slow max wns -9.104 tns -596.907
   flow_slow min wns -1.305 tns -88.396
   flow_fast min wns -0.895 tns -98.520
   slew_and_capacitance_violations 302

The worst path, from ``u_fold_b11.hit3_s5`` to ``write1_data_q[27]`` (-9.104
ns, read with ``report_checks -format full_clock_expanded`` on the route and
its extraction at slow), has two causes. The launch clock arrives 2.04 ns after
the capture clock: the launching flop's branch passes
``clkbuf_3_3_1_clk_core_p2c_regs`` (1.08 ns) and ``clkbuf_4_6_0_clk_core_p2c_regs`` (0.77 ns),
while the capture clock leaves the tree one level higher through the
``write1`` clock gate. And two cells of the data path drive long nets: an
``o21ai_1`` 0.40 pF (5.9 ns of slew, 4.49 ns of delay) and a ``nand3_1``
0.33 pF (3.5 ns). Neither cause was analysed further.

pnr27r: pnr27's route signed off
--------------------------------

pnr27r is pnr27's route finished without the ECO round (``FINISH_INPUT=route``,
fill, GDS, views) in a clone of 18a291a, and signed off with ``signoff run
signoff/georgina.toml -D build=build/georgina -j 7 --record``. Own checks:
``check-floorplan`` and ``check-scan`` passed (9 lockup latches, every fold unit
100% on its pin side), the shift simulation passed through six chains of 1,251
flops on the final netlist, the four-state simulation passed (640 samples),
and ``check-routed`` failed on the SRAM clock lead (-2.248 to 0.909 ns against
0.50 +- 0.25 ns), which the ECO round retunes.

Sign-off 1.6d gave SIGNOFF OPEN with 24 items passed and routing, slack,
clocks and electrical open (their pending rows then named pnr26r's figures):

.. code-block:: text

   setup/func/slow     -9.1042 ns  u_fold_b11.hit3_s5 to write1_data_q[27]; 666 of 16183 endpoints
   hold/func/slow      -2.3049 ns  u_fold_b15.b_bist_men to its macro's B_BIST_MEN; 372 endpoints
   hold/func/fast      -0.89459 ns u_dl_nco_b.rate_shadow_q[27] to rate_q[43]; 680 endpoints
   recovery/func/slow  -0.10161 ns u_rst_sync_core.stage2_q to u_fold_b19's collar; 7 endpoints
   slew/func/slow      216 pins over, worst _82861_/B 6.108 ns
   capacitance/slow    72 pins over, worst place20656/X 635.8 fF
   port_skew clk_core  0.561 ns in func (0.5), 1.682 ns in capture (1.2)
   clock slew, typ     275.85 ps at u_fold_b15.shift_in (150)

The ``smp_clk`` port-register skew, which failed on pnr25r and pnr26r, passed.

DRC had 0 markers (3,768 s), and LVS, antennas, the grid, parasitics,
equivalence, crossings, the bench, gate simulation, coverage and mutants
passed. At the drop limit's condition it drew 74.12 mW (clock tree 19.82,
registers 17.80, combinational 10.31, SRAMs 15.87, pads 10.33), under the
79.0 mW goal, with a static drop of 0.80% (9.58 mV) against 1.6%.

pnr27's ECO round and sign-off
------------------------------

pnr27's ECO round took 2 h 40 min at seven threads from the route's end. It
removed 781 rebuffer cells in chains, pushed the clocks of 147 registers,
retuned the SRAM clock leads (-2.248 to 0.909 ns before), and its first
detailed route left 27 markers, which the mend stage cleared. Its extraction
read:

.. code-block:: text

   after eco
   flow_slow max wns -4.686 tns -238.910
   flow_slow min wns 0.037 tns 0.000
   flow_fast min wns 0.036 tns 0.000
   slew_and_capacitance_violations 55

with 0 router violations, 0 open nets and 0 antenna violations. The worst
endpoints are still ``u_fold_b11``'s ``write1_data_q`` (-4.69, -3.81 ns) and
``u_dl_nco_b.rate_q[4]`` (-2.83 ns).

The script then took in ad4df97 (records and checks only, no layout input)
and ran the own checks. ``check-floorplan`` and ``check-scan`` passed (9
lockup latches), the shift simulation passed through six chains of 1,251 flops
on the final netlist, the four-state simulation passed, and ``check-routed``
failed on the SRAM clock lead (0.155 to 0.933 ns against 0.50 +- 0.25 ns,
worst ``u_fold_b23``). ``make hold-cells`` counted 2,980 hold delay cells at
fast in ``func``, 2,849 of them ``clk_core`` to ``clk_core`` (release 1.3:
1,523), and ``make clock-report`` gave ``clk_core`` 2.492 ns of skew at slow
over 6,342 registers (latency 4.471 to 6.963 ns).

Sign-off 1.6d (``signoff run signoff/georgina.toml -D build=build/georgina
--out build/signoff/pnr27 -j 7 --record``) gave SIGNOFF OPEN with 24 items
passed and routing, slack, clocks and electrical open on their pending rows:

.. code-block:: text

   setup/func/slow     -4.6859 ns  u_fold_b11.hit3_s5 to write1_data_q[27]; 321 of 16183 endpoints
   hold                passes in every mode and corner (+0.036 ns)
   port_skew clk_core  0.553 ns in func (0.5), 1.703 ns in capture (1.2)
   clock slew, typ     408.77 ps at u_fold_b15.shift_in (150)
   slew/slow           37 pins over, worst _82861_/A 5.134 ns
   capacitance/slow    5 pins over, worst _82860_/Y 345 fF

DRC had 0 markers (3,487 s), and LVS, antennas, the grid, parasitics,
equivalence, crossings, the bench, gate simulation, coverage (99.1% of lines,
98.7% of branches) and mutants passed. At the drop limit's condition it drew
75.01 mW (clock tree 20.27, registers 17.70, combinational 10.84, SRAMs 15.86,
pads 10.33), under the 79.0 mW goal, with a static drop of 0.80% (9.63 mV)
against 1.6%. ``runs/signoff.csv`` holds this run's ``--record``. The routing
``top_layer`` tool row was tried again on pnr27r and pnr27 and fails as
before on the 52 bond-pad port pins.

Not run or not analysed: the integration note's figure tables (still release
1.3's), ``make antenna-strict``, and the causes of the late launch clock in
``u_fold_b11``, the long data nets and the ``clk_core`` port skew.
