pnr4: pin-edge budgets, fold-unit fences and the trials before the closure run
==========================================================================

pnr4 covers the changes between the first full pass (pnr3, ``runs/pnr3-signoff.rst``
before this run) and the closure run pnr5. Each was judged on pnr3's databases
or on a trial build before it went into the flow. pnr4a is a trial without
fences, built from pnr3's netlist through the ECO stage at eight threads.
pnr4b is the same with the fold-unit fences, at six threads.

Port budgets at the pin edge
----------------------------

The SDC counted every port delay from the registers' mean clock arrival
(``at_mean_arrival``). The interface specification gives the delays at the
chip pins, and sign-off times pad ports against the pin edge, so its sdc check
failed. We gave every port delay against its clock at the clock pad and ran
``signoff run --only slack,sdc,clocks,constrained,electrical,exceptions`` on
pnr3's layout with the new SDC (four minutes at eight threads):

::

    PASS  sdc, constrained (their pending rows were then removed)
    fail hold/func/slow_1p08V_125C: -3.0199 ns, scan_in[1] to u_core.u_fold_b23.write2_data_q[18]$_DFF_P_/SCD
    fail recovery/shift/slow_1p08V_125C: -4.2043 ns, trst_n to u_core.u_jtag_tap.dr_shift_q[6]$_DFFE_PN0P_/RESET_B
    fail removal/shift/slow_1p08V_125C: -2.4571 ns, rst_n to u_core.u_rst_sync_core.stage2_q$_DFF_PN0_/RESET_B
    fail port_skew/func/slow_1p08V_125C/smp_clk: 1.0808 ns (at most 0.6), u_core.u_smp_capture.fall_a_q[0]$_DFF_NN0_/CLK at 2.246, mean 1.165

The scan-input hold misses are real at the pin edge: the chain heads sit on a
clock tree of 3 to 4.6 ns, and pnr3's hold repair never saw them. The new SDC
lets the flow repair them. In shift and capture, ``rst_n`` and ``trst_n`` had
a 10 ns input delay under the 8.333 ns asynchronous bound, which no layout can
meet. Both are now bounded as asynchronous inputs, as in ``func``, since the
tester releases them with the clocks stopped. The capture-mode misses on
``scan_en`` (-30.4 ns) and ``rst_n`` (-11.2 ns) of pnr3 came from the same
source: the clock-based crossing bounds of the test modes applied to these
ports too, so a 10 ns input delay met an 8.333 ns bound. c22d18d had named
registers in those bounds, and the pin-edge run no longer reports them.

Note that ``scan_en`` still reaches its 7,000 loads through a chain of up to
60 ``sg13g2_buf_1`` (24 ns at slow), because the flow leaves its setup to the
test modes. The capture mode's 40 ns period covers it, so we left it.

The budgets had also set the clocks propagated once the tree was built.
Without them, pnr4a's hold sessions timed ideal clocks, and one put 14 delay
cells on the divider's gate enable. The clock SDC files now set propagated
clocks when ``::clock_tree_built`` is set.

Sample port registers and lone trunk sinks
------------------------------------------

The falling-edge sample capture flops sat below an inverter that the tree
builder takes for a sink at one of its leaves, 1.1 ns after the rising-edge
port registers. The tree stage now moves that inverter to the clock pad's net
and balances the two groups. On pnr3's stitched database:

.. list-table::
   :header-rows: 1

   * - Port registers
     - pnr3 (sign-off, slow)
     - Tree stage on pnr3's database (estimate, slow)
   * - 13 falling-edge (``fall_a_q``)
     - 2.246 ns
     - 1.159 ns
   * - 13 rising-edge (``capture_data``)
     - 1.10 ns
     - 1.27 ns

The one clock pin over the 150 ps slew limit at typical
(``u_fold_a7.write2_data_q[9]``, 225 ps) hung straight on a level-7 trunk net
that spans 440 um. The tree stage now gives each register on a trunk net a
leaf buffer of its own: 29 registers on pnr3's database, 35 on pnr4b's.

SRAM pin slew
-------------

141 SRAM inputs missed the 0.595 ns slew limit in pnr3 (up to 2.41 ns). The
limits come from the macros' Liberty and the flow sees them. The pins can be
reached only from the band in front of their macro, so nets from elsewhere run
round the end of the macro row (1,150 to 1,430 um routed against 195 to 600 um
of half-perimeter). Placement and tree repair plan buffers on Steiner lines
through the macros, and the ECO's repair on the extracted route could not
rebuffer at all (79 times RSZ-0075). 109 of the 141 pins were over already
after the first route, and the ECO's second route made them worse.

A repair on fresh global routes removed the violations in a trial on pnr3's
routed database (62/41/13 BIST, fold and DOUT pins down to 0/2/0, at global
route). In pnr4a's ECO stage it rerouted incrementally after every buffer
(``updateDirtyRoutes`` under ``repair_design``, one thread) and had not
finished its first round after 25 minutes, so we stopped it. The ECO stage
repairs on the extracted route again, and every driven SRAM input now gets a
``sg13g2_buf_2`` beside its pin at placement, in its unit's fence. The nets
that run round a row then end in a standard-cell input. The buffers are left
free for repair. Marked dont-touch, they stopped the first closure run twice:
``global_connect`` left their supplies open, and the tree stage's hold repair
failed on a write-data driver whose only load was one of them
(``[ERROR RSZ-3009] insert_buffer failed on drvr_pin '_104953_/X'``).

Fold-unit fences
----------------

Each fold unit has an exclusive fence on its macro's pin side
(``flow/regions.tcl``). On pnr3's netlist every unit then has all its cells
on its pin side (b15 was 46.6%), and no read-side cell is off it. The fences
cost setup:

.. list-table::
   :header-rows: 1

   * - Build
     - Placed WNS (ns)
     - Placed TNS (ns)
     - After the tree, slow (ns)
     - Worst path
   * - pnr3 (no fence)
     - +0.08
     - 0
     - -0.50
     - ``u_fold_b15``
   * - pnr4a (no fence, pin-edge SDC)
     - 0.00
     - 0
     - -1.10 after the hold sessions
     - lane 0 ``high_q``, behind a hold delay cell
   * - pnr4b (fences)
     - -1.75
     - -49.6
     - -2.44
     - ``u_fold_b11`` fold loop, ``hit1_s5`` to ``write1_data_q``

In the fences the fold loop's 24 gates lie along a strip 700 um wide and 75 um
deep, and each stage takes 0.35 to 0.5 ns on its wires. A fence with 50% more
area gave -3.94 ns at placement, and a run that joined fewer anonymous cells
to the fences gave -0.14 ns. Run-to-run spread at placement is large, and we
did not find a fence shape that keeps the loop as compact as the free
placement did.

pnr4b stopped in its shift-mode hold session. A 0.2 ns hold margin in the test
modes, meant to cover the drift of the scan hops after routing, put 4,518 hold
buffers into that session, and the fences could not hold the 1,568 that joined
them (``[ERROR DPL-0017] cannot place instance fanout24367``). Every session
uses the 0.05 ns margin again.

Grid and antennas
-----------------

The keep-out side is rounded up to whole sites (385.92 um), and every
floorplan coordinate is snapped to the 5 nm grid. On the power grid database
the off-grid Metal1 rail ends went from 33 to 0. Each SRAM master is shifted so
that the most Metal2 pin centres fall on tracks, but the macros' 0.51 um pin
pitch against 0.48 um tracks allows 9 of about 375 at best, so the ECO stage
still routes everything again.

The strict antenna deck found 16 SRAM address inputs over 220 in pnr3's GDS
(``runs/antenna.rst``). The route stage now puts a diode beside every driven
SRAM input before global routing.

Not run
-------

- pnr4a's routed timing was not read after its ECO was stopped.
- pnr4b's placement predates the SRAM input buffers, and it stopped before
  routing.
