pnr10: the first run signed off on the kit's Liberty
====================================================

pnr10 is ``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` in a fresh clone of
dca3943 with an empty build folder, started at 00:15 and never stopped
(``runs/pnr10.rst``). ``make`` ended with an error, since its sign-off run
failed. ``runs/signoff.csv`` is that run's figure record.

Own checks
----------

::

    CHECK FLOORPLAN PASSED                 (every fold unit 100% on its pin side)
    ok   six scan chains of 1149 1149 1150 1149 1149 1149 flops, 10 lockup latches at their clock changes
    ok   scan chain heads and tails within 321 um of the closest flops to their pads
    ok   signal and clock wires on Metal1 to Metal5 only
    ok   scan nets 112.9 mm of 3176.0 mm routed signal wire (3.56%), 7266 nets, 6899 shared with functional loads, under 5%
    ok   clk_core  5731 flops, latency 4.927 to 5.292 ns, mean 5.025 ns, skew 0.364 ns (slow, late)
    ok   clk_half   768 flops, latency 4.505 to 4.622 ns, mean 4.547 ns, skew 0.117 ns (slow, late)
    ok   smp_clk    266 flops, latency 1.385 to 1.864 ns, mean 1.434 ns, skew 0.478 ns (slow, late)
    ok   tck        130 flops, latency 0.958 to 1.694 ns, mean 0.975 ns, skew 0.736 ns (slow, late)
    ok   10 SRAM clocks 0.328 to 0.644 ns ahead of the clk_core mean, target 0.50 +-0.25 ns
    ok   16 result outputs trail out_clk by at most 3.965 ns (sts_error) at the slow corner, limit 8.917 ns
    ok   16 result outputs trail out_clk by at least 0.329 ns (out_data[1]) at the fast corner, limit 0.050 ns
    CHECK ROUTED PASSED
    SCAN SHIFT PASSED: six chains of 1149 1149 1150 1149 1149 1149 flops
    FOUR-STATE PASSED: no control output unknown in 640 samples

The 60 MHz mean is 0.478 ns ahead of the core mean at slow, for the 0.5 ns of
``CORE_HALF_SKEW``.

Sign-off
--------

``make``'s own sign-off run (``signoff run signoff/georgina.toml -D
build=build/georgina --out build/signoff/georgina-georgina -j 7 --record``,
signoff 1.6d) took 97 minutes, 94 of them in the DRC decks::

    SIGNOFF FAIL georgina (not signed off): 26 passed; failed: parasitics, slack; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  routing      4 of 5 items passed, 676 s   (the top_layer tool row)
    FAIL  parasitics   0 of 3 items passed, 771 s
            fail slow_1p08V_125C: 1 of 54101 loaded nets have no or partial parasitics (unrouted or open?): _039572_
    FAIL  slack        96 of 99 items passed, 1048 s
            fail setup/func/slow_1p08V_125C: -0.12857 ns (at least 0), u_core.u_fold_a11.hit3_s5$_DFF_PN0_/Q to u_core.u_fold_a11.write1_data_q[30]$_SDFF_PP1_/D; 23 of 14874 endpoints miss, by 1.698 ns in all
    PASS  electrical   46 of 46 items passed, 1005 s
    PASS  gatesim      24 of 24 items passed, 1203 s
    PASS  lvs          26 of 26 items passed, 1959 s
    PASS  drc          3 of 3 items passed, 5655 s
    figures: ... power_mw=92.917 setup_slack_ns=-0.12857 hold_slack_ns=0.050037 ...

``mbist`` and ``jtag`` fail setup on the same path as ``func``. Every other
group passed, the shift and capture modes included. The gate-level runs of the
bench on the final netlist (``gatesim``, ``final/test=mbist`` among them, which
runs MBIST over JTAG) all passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - pnr9 (platform views)
     - pnr9 (kit views)
     - pnr10 (kit views)
   * - setup, worst at slow (ns)
     - +0.047
     - -0.163
     - -0.129
   * - hold, worst (ns)
     - +0.056
     - +0.018
     - +0.050
   * - power (mW)
     - 91.91
     - not run
     - 92.92
   * - static drop, VDD
     - 1.07%
     - not run
     - 1.07% (12.9 mV)
   * - DRC, LVS
     - no marker, passes
     - not run
     - no marker, passes
   * - parasitics
     - passes
     - passes
     - ``_039572_`` partial

The pnr9 column on the kit's views is ``signoff run --only timing`` on pnr9's
build with this configuration. The strict antenna deck was not run on pnr10.
The design is not signed off, since only SIGNOFF PASS is.
