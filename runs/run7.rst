run7 to run9: scan constraints and carry trees
=============================================

run7 rebuilt run6's RTL with the scan_out gates and took the stitched
database through the clock tree (``make cts``, eight threads). After the tree,
the one-corner report at slow_1p08V_125C read:

::

    default max wns -3.661 tns -570.273
    tdo_c2p$_DFF_NN0_/SCD                        -3.66 (path delay)
    u_core.u_smp_capture.fall_a_q[6]$_DFF_NN0_/SCD -2.75 (path delay)
    u_core.u_jtag_tap.dr_shift_q[60]$_DFFE_PN0P_/SCE -1.99 (path delay)
    u_core.u_post_corr.g_lane[5].u_lane.low_q[20]$_DFF_P_/D -1.19
    u_core.u_cfg_decoder.word_b[6]$_DFFE_PN0N_/D -0.94

The first three are scan paths. In the flow's SDC, scan_en is free, so the
crossing bounds of one core period applied to scan hops between domains and
to scan_en at the TAP. The flow SDC now leaves the setup of scan data pins and
of scan_en to the shift mode, where they have 30 ns.

The configuration decoder's paths carried eight hold delay cells (about 5 ns)
behind the FIFO's read mux. They came from the shift-mode hold session, which
timed the FIFO words (``smp_clk``) into the core as synchronous, since the
flops' Liberty checks D whatever SCE holds. The test modes now say what the
tester does. Shift holds scan_en high and does not check hold between domains,
because each scan hop between domains passes a lockup latch. Capture leaves
scan_en free and pulses one domain per cycle, so its crossings are bounded as
in ``func``.

The lane accumulator was already -0.21 ns at placement. Its path is a 21-bit
add after the code XOR, and the carry chain took 24 gates:

::

    0.82  place21419/X (sg13g2_buf_2)
    ...   22 gates of a21oi, o21ai, a221oi, nand3
    7.92  u_core.u_post_corr.g_lane[5].u_lane.low_q[20]$_DFF_P_/D

Yosys maps carries as Brent-Kung trees, whose depth is twice the log of the
width. run8 and run9 rebuilt synthesis and placement with Yosys's Kogge-Stone
and Han-Carlson trees (``ADDER_TREE``), four threads each:

.. list-table::
   :header-rows: 1

   * - Run
     - Carry tree
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Area (um2)
   * - run7
     - Brent-Kung
     - 36,828
     - -0.28
     - -1.13
     - 2,012,208
   * - run8
     - Kogge-Stone
     - 38,443
     - 0.00
     - 0.00
     - 2,025,018
   * - run9
     - Han-Carlson
     - 38,309
     - 0.00
     - 0.00
     - 2,024,433

run9's worst setup slack was +0.08 ns (run8 +0.06 ns), for 4% more cells and
0.6% more area. Han-Carlson is the flow's setting from run9 on. A run at
``ABC_PERIOD_PS = 6500`` gave exactly run7's cell count, so ABC's delay target
does not steer this script, and it was stopped before placement.
