pnr5: the first closure run
===========================

pnr5 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean
checkout of efbb8bf with an empty build folder. Every stage from synthesis to
the hand-off views was built from that commit in 92 minutes. Then the
project's own ``check-routed`` stopped ``make``: its fast-corner session
crashed (signal 11 in ``sta::Graph::pinVertices`` under ``get_property``) on
its first arrival, before any search. 0871255 mends the check, which changes
no stage input, and the checkout was brought forward to it. The own checks and
the sign-off run were then started by hand with the commands that ``make
signoff`` runs:

::

    make check-floorplan check-scan check-routed BUILD=build/georgina
    make scan-shift SCAN_NETLIST=build/georgina/final.v
    make fourstate FOURSTATE_NETLIST=build/georgina/final.v
    signoff run signoff/georgina.toml -D build=build/georgina --out build/signoff/georgina-georgina -j 8 --record

The release run (``runs/release-1.0.rst``) and ``make antenna-strict`` ran on
the same build beside it. ``runs/signoff.csv`` is the figure record that this
run wrote. The sign-off run took 60 minutes, 58 of them in the DRC decks.

Own checks
----------

All passed on the final database and netlist:

::

    CHECK FLOORPLAN PASSED                 (placed, stitched and final databases)
    ok   fold unit b15: 506 of 506 cells (100.0%) on the pin side (south), 34 shared left out, 0 of 64 read-side cells off it
    ok   rows, blockages, fences, fixed instances and grid wires on the 5 nm grid
    ok   six scan chains of 1149 1149 1150 1149 1149 1149 flops, 9 lockup latches at their clock changes
    ok   scan chain heads and tails within 321 um of the closest flops to their pads
    ok   scan nets 112.6 mm of 3262.7 mm routed signal wire (3.45%), 7282 nets, 6899 shared with functional loads, under 5%
    ok   clk_core  5731 flops, latency 5.082 to 6.812 ns, mean 5.234 ns, skew 1.730 ns (slow, late)
    ok   clk_half   768 flops, latency 4.728 to 4.861 ns, mean 4.775 ns, skew 0.133 ns (slow, late)
    ok   smp_clk    266 flops, latency 1.370 to 1.838 ns, mean 1.416 ns, skew 0.468 ns (slow, late)
    ok   tck        130 flops, latency 0.974 to 1.699 ns, mean 0.983 ns, skew 0.725 ns (slow, late)
    ok   10 SRAM clocks 0.340 to 0.620 ns ahead of the clk_core mean, target 0.50 +-0.25 ns
    ok   16 result outputs trail out_clk by at most 3.482 ns (sts_busy) at the slow corner, limit 8.917 ns
    ok   16 result outputs trail out_clk by at least 0.339 ns (out_data[4]) at the fast corner, limit 0.050 ns
    CHECK ROUTED PASSED
    SCAN SHIFT PASSED: six chains of 1149 1149 1150 1149 1149 1149 flops
    FOUR-STATE PASSED: no control output unknown in 640 samples

Every unit of the ten fold units now has all its cells on its pin side. The
clk_core figures are one corner's late arrivals at the flops: the tree
inserts 5.1 to 6.8 ns at slow, with 1.73 ns between its earliest and latest
flops (pnr3: 4.4 to 5.1 ns, 0.74 ns).

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement
     - WNS -1.02 ns, TNS -27.85 ns (estimate, ideal clocks), 1,086 SRAM input
       buffers
   * - Clock tree
     - 34 lone trunk sinks given a leaf buffer, the sample flops' inverter on
       the pad net; 1,004 hold buffers in the func fast session, 26 in shift
   * - Route
     - global route 44 s, detailed route 28 min, 1,086 SRAM diodes, 0 router
       markers, 1 antenna left for the ECO
   * - ECO
     - routed slow WNS -5.18 ns, after the ECO -4.63 ns (two-corner session);
       0 router markers, 0 antennas

Sign-off
--------

The sign-off run passed lock, design, bench, gatesim, coverage, mutants,
size, equiv, rtl, structure, crossings, placement, macros, grid, antenna,
power, ir, lvs, corners, parasitics, sdc, constrained, exceptions and goals.
Its DRC decks found no marker (34 off-grid markers in pnr3), and its drc check
failed only on pnr3's pending row, which the checkout still held. Its verdict was SIGNOFF FAIL: 24 checks passed, drc failed on that row, routing, slack, clocks and electrical are open under their rows, and record wrote 17 figures to ``runs/signoff.csv``.
The open items:

::

    fail setup/func/slow_1p08V_125C: -5.2351 ns (at least 0), u_core.u_fold_b11.sample_s5[1]$_DFF_P_/Q to u_core.u_fold_b11.write1_data_q[10]$_SDFF_PP1_/D; 305 of 14873 endpoints miss
    fail setup/capture/slow_1p08V_125C: -18.515 ns (at least 0), scan_en to tdo_c2p$_DFF_NN0_/SCE; 14 of 21783 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -0.13205 ns (at least 0), u_core.u_post_corr.ul_index[10]$_DFFE_PN0P_/Q to u_core.u_post_corr.start_ul_q[14]$_DFFE_PN0P_/D; 15 of 14853 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.003166 ns (at least 0), u_core.u_post_corr.g_lane[3].u_lane.code$_DFF_PN0_/Q to u_core.u_post_corr.g_lane[3].u_lane.low_q[6]$_DFF_P_/D
    fail slew/func/typ_1p20V_25C: 204.96 ps (at most 150), u_core.u_post_corr.g_lane[3].u_lane.low_q[7]$_DFF_P_/CLK; 16 of 6904 pins over
    fail port_skew/capture/slow_1p08V_125C/clk_core: 1.8173 ns (at most 1.2), u_core.u_post_corr.g_lane[3].u_lane.result[17]$_DFFE_PP_/CLK at 6.677, mean 4.859
    fail slew/func/slow_1p08V_125C: 43 pins over; worst _126698_/B 3.741 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 24 pins over; worst fanout26580/X 501.5 fF (at most 300)
    fail top_layer: 52 nets above Metal5 (the bond pads' TopMetal2 pins, a tool row)

.. list-table::
   :header-rows: 1

   * - Figure
     - pnr3
     - pnr5
   * - Setup, ``func`` slow
     - -1.66 ns (``u_fold_b15``)
     - -5.24 ns (``u_fold_b11``)
   * - Setup, capture slow
     - -30.4 ns
     - -18.5 ns
   * - Hold, worst
     - -0.10 ns
     - -0.13 ns
   * - SRAM pins over slew, capacitance
     - 141, 14
     - 0, 0
   * - Sample port-register skew
     - 1.08 ns (limit 0.6)
     - passes
   * - ``clk_core`` latency and skew (slow, sign-off)
     - not recorded
     - 5.01 ns, 3.00 ns
   * - DRC markers
     - 34
     - 0
   * - Power, static drop
     - 90.4 mW, 0.97%
     - 93.0 mW, 1.08%
   * - Wire
     - 2.99 m
     - 3.49 m

The fences kept every unit on its pin side, and the SRAM input buffers cured
the SRAM pins: no SRAM pin is over its slew or capacitance limit (141 and 14
in pnr3). The fences also cost the setup that pnr3 met. In ``u_fold_b11``
the fold loop's gates lie along the 700 um fence, and the worst stages take 1
to 1.5 ns on their wires:

::

    0.99    7.02 v fanout26605/X (sg13g2_buf_1)
    1.06    8.08 ^ _111450_/Y (sg13g2_a221oi_1)        x 1198 um
    1.47   12.60 ^ _111517_/Y (sg13g2_a221oi_1)        x 1262 um
    0.70   14.19 v _111863_/X (sg13g2_or4_2)           x 1360 um
    0.47   14.66 v _111872_/X (sg13g2_or4_1)           x 1788 um
   -4.63   slack (VIOLATED)                            (ECO report, slow)

The capture-mode setup miss is the ``scan_en`` chain of up to 60
``sg13g2_buf_1`` (``runs/pnr4.rst``) into the falling-edge ``tdo_c2p``, whose
capture edge comes half a test period after the launch. The other misses are
small hold misses on ``start_ul_q`` in shift and capture, 16 lane clock pins
over 150 ps at typical, the lane result registers behind their clock gates
1.8 ns from the clk_core port-register mean in capture, and 43 slew and 24
capacitance misses on long standard-cell nets after the ECO's second route.

Not run or not checked
----------------------

- The checkout was brought forward from efbb8bf to 0871255 after the views,
  as described above. The commits between them change only
  ``scripts/check_routed.tcl``.
- ``make signoff`` did not run to its end: the own checks and the sign-off run
  were started by hand with its commands.
