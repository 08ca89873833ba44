pnr6: the second closure run
============================

pnr6 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean
checkout at 01514c0, in a build folder that started empty at 56dec4e and kept
what four stopped starts had built (``runs/pnr6.rst``). Every stage was built
from 01514c0's content: synthesis in the first start, whose inputs are the
same, and the floorplan and every later stage in the last start, which took
92 minutes to the hand-off views. Then our own ``check-routed`` failed on the
SRAM clock lead (below) and stopped ``make``. The remaining own checks and the sign-off run were started by hand with the
commands that ``make signoff`` runs, on the same checkout and build:

::

    make scan-shift SCAN_NETLIST=build/georgina/final.v
    make fourstate FOURSTATE_NETLIST=build/georgina/final.v
    signoff run signoff/georgina.toml -D build=build/georgina --out build/signoff/georgina-georgina -j 6 --record

This run wrote the figure record that ``runs/signoff.csv`` held until pnr7. ``make
antenna-strict`` ran on the same GDS beside it (``runs/antenna.rst``).

Own checks
----------

::

    CHECK FLOORPLAN PASSED                 (placed and stitched databases)
    ok   fold unit b11: 592 of 592 cells (100.0%) on the pin side (south), 31 shared left out, 0 of 64 read-side cells off it
    ok   rows, blockages, fences, fixed instances and grid wires on the 5 nm grid
    ok   six scan chains of 1149 1149 1150 1149 1149 1149 flops, 10 lockup latches at their clock changes
    ok   scan chain heads and tails within 321 um of the closest flops to their pads
    ok   signal and clock wires on Metal1 to Metal5 only
    ok   scan nets 109.5 mm of 3215.1 mm routed signal wire (3.40%), 7157 nets, 6900 shared with functional loads, under 5%
    ok   clk_core  5731 flops, latency 4.482 to 4.878 ns, mean 4.593 ns, skew 0.396 ns (slow, late)
    ok   clk_half   768 flops, latency 4.559 to 4.685 ns, mean 4.599 ns, skew 0.126 ns (slow, late)
    ok   smp_clk    266 flops, latency 1.376 to 1.841 ns, mean 1.417 ns, skew 0.466 ns (slow, late)
    ok   tck        130 flops, latency 0.995 to 1.728 ns, mean 1.011 ns, skew 0.733 ns (slow, late)
    FAIL 10 SRAM clocks 0.040 to 0.711 ns ahead of the clk_core mean, target 0.50 +-0.25 ns, worst u_core.u_fold_b7.u_ram.g_macro.u_macro/B_CLK
    ok   16 result outputs trail out_clk by at most 3.599 ns (sts_error) at the slow corner, limit 8.917 ns
    ok   16 result outputs trail out_clk by at least 0.359 ns (out_data[1]) at the fast corner, limit 0.050 ns
    CHECK ROUTED FAILED (1)
    SCAN SHIFT PASSED: six chains of 1149 1149 1150 1149 1149 1149 flops
    FOUR-STATE PASSED: no control output unknown in 640 samples

Every fold unit has all its cells on its pin side. The clk_core tree now
spreads 0.40 ns over its flops at slow (pnr5: 1.73 ns), and its insertion is
4.5 to 4.9 ns (pnr5: 5.1 to 6.8 ns). The SRAM clock lead is our own target
from the implementation plan (useful skew for the read path): the tree stage
balances the macros 0.5 ns ahead of the register mean on estimated wires
(5.058 ns), and after routing the register mean fell to 4.593 ns while
``u_fold_b7``'s macro clock did not, so its lead is 0.04 ns. Sign-off's read
paths from the macros meet setup regardless. This check is a listed miss.

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement
     - WNS -0.07 ns, TNS -0.20 ns (estimate, ideal clocks); ``scan_en`` chain
       of 1,062 buffers replaced by a tree of 994 in four levels; 1,086 SRAM
       input buffers
   * - Clock tree
     - 41 lone trunk sinks given a leaf buffer, 1 clock gate given an output
       buffer; slow -0.044 ns (TNS -0.116 ns) after repair, hold sessions
       +0.048 ns or better in every mode
   * - Route
     - 0 overflow, global route 31 s, detailed route 27 min, 1,086 SRAM
       diodes outside the fences, 0 router markers, 0 antennas; extracted slow
       setup -0.504 ns
   * - ECO
     - 86 design-repair and 110 hold buffers, full second route; slow setup
       -2.163 ns, fast hold +0.011 ns, 78 slew and capacitance misses, 0
       router markers, 1 antenna left after three rounds

Sign-off
--------

::

    SIGNOFF FAIL georgina (not signed off): 23 passed; failed: antenna, parasitics, clocks; open: routing, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  clocks       64 of 65 items passed
            fail pending/*: nothing fails under the pending row georgina:clocks: remove the row
    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: _046345_ on Metal2 at u_core.u_post_corr.band_q[0][63]$_DFF_P_/D (ratio 249.54, at most 200.00)
    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 1 of 54625 loaded nets have no or partial parasitics (unrouted or open?): _039572_
    OPEN  slack        92 of 99 items passed
            fail setup/func/slow_1p08V_125C: -2.4832 ns (at least 0), u_core.u_fold_b11.sample_s5[7]$_DFF_P_/Q to u_core.u_fold_b23.write1_data_q[17]$_SDFF_PP1_/D; 131 of 14885 endpoints miss
            fail hold/shift/fast_1p32V_m40C: -0.076006 ns (at least 0), u_core.u_post_corr.ul_index[17]$_DFFE_PN0P_/Q to u_core.u_post_corr.start_ul_q[21]$_DFFE_PN0P_/D; 8 of 14853 endpoints miss
    OPEN  electrical   21 of 46 items passed
            fail slew/func/slow_1p08V_125C: 31 pins over; worst place24379/A 4.194 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 16 pins over; worst fanout27889/X 652.4 fF (at most 300)

The run passed lock, design, bench, gatesim, coverage, mutants, size, equiv,
rtl, structure, crossings, placement, macros, grid, power, ir, drc, lvs,
corners, sdc, constrained, exceptions and goals. Against pnr5:

.. list-table::
   :header-rows: 1

   * - Figure
     - pnr5
     - pnr6
   * - setup, slow, every mode (ns)
     - -18.51 (capture, ``scan_en``), -5.24 in ``func``
     - -2.48 in ``func``, ``mbist`` and ``jtag``; capture +1.87
   * - hold, worst (ns)
     - -0.132
     - -0.076
   * - clocks
     - 16 pins over 150 ps at typical, lane registers 1.82 ns off the mean
     - passes (the row of pnr5 was stale)
   * - standard-cell slew and capacitance misses at slow
     - 43 and 24
     - 31 and 16
   * - antenna, parasitics
     - pass
     - one net each
   * - power, IR drop
     - 93.0 mW, 1.08%
     - 91.9 mW, 1.07% (12.9 mV)
   * - cell area, routed wire (sign-off record)
     - 992,252 um2, 3.487 m
     - 987,449 um2, 3.427 m

The clocks check fails only on the row that pnr5 left in ``signoff/pending``,
which this checkout still held. The row is now removed, and the antenna,
parasitics, slack and electrical rows give pnr6's figures. The antenna net runs
290 um on Metal2 from ``_119045_`` to ``band_q[0][63]``. The ECO's antenna
rounds put three diodes on it and could not bring it under the limit, and the
strict deck finds the same net at 250.5 (``runs/antenna.rst``). The net that
extraction splits (``_039572_``, five pins within 40 um) is matched by LVS in
the GDS. In ``final.def`` its pin ``_112544_/A_N`` hangs on a 4.2 um Metal2
segment that leaves a junction of six wires and vias at (1701.6, 1373.82) um:

::

    - _039572_ ( _112544_ A_N ) ( _139023_ A_N ) ( _139043_ A ) ( _112622_ A ) ( _112129_ Y ) + USE SIGNAL
      + ROUTED Metal2 ( 1701600 1364580 ) ( * 1373820 )
      NEW Metal2 ( 1701600 1373820 ) ( 1704000 * )
      NEW Metal3 ( 1699200 1373820 ) ( 1701600 * )
      NEW Metal2 ( 1701600 1373820 ) ( * 1378020 )
      NEW Metal1 ( 1701600 1378020 ) Via1_YY

The extracted network has no resistor for that segment, so the pin's node
stands alone. We have not settled whether the extraction drops the segment
or the wire is faulty in a way that DRC and LVS do not see.

The setup misses all end in fold loops behind ``sample_s5`` registers that
synthesis shares between units, and their worst stages are buffers that the
ECO added (``fanout27909`` and ``fanout27910``, ``sg13g2_buf_1`` on 245 and
380 fF). The electrical misses are on the nets of such buffers too
(``fanout27889``, 652 fF). The ECO's repair reads the first route's extracted
wires, and a buffer that it adds has none, so it sized these on wire-load
models. The first route read -0.504 ns of setup and 55 slew and capacitance
misses before that repair (``runs/pnr6.rst``).
