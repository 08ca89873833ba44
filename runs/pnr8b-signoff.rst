pnr8b: the fifth closure run
============================

pnr8b is ``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` in a clean
checkout of its own. Its build folder began as a copy of pnr8's up to the
first route (``runs/pnr8.rst``): pnr8's checkout had built synthesis to the
first route with ``make route THREADS=8`` at 2352364, and no input of those
stages changed after it. Every ECO file was removed from the copy, so that
``make`` built the ECO and all after it:

#. At 19af2d3 (nets over their capacitance limit split) the ECO started from
   the first route. It was stopped in its first round's route: its report
   showed two nets split, where the first route's extraction has
   ``u_fold_b11``'s ``sample_s5[8]`` at 0.34 pF too, and that net's estimate
   had replaced its extraction once its diodes came off.
#. At 601bd02 (the split on the extracted wires too) the ECO's files were
   removed again, and ``make`` built the ECO, fill, GDS, views, every own
   check and the sign-off run. e03c059 (pending rows, review row n, run
   records) was pulled before the sign-off run started; it changes no stage
   input.

Every stage's inputs have the content of 601bd02. pnr8 itself ran beside it
with the ECO of 512428f, which lacks only the split (``runs/pnr8.rst``).

Own checks
----------

::

    CHECK FLOORPLAN PASSED                 (every fold unit 100% on its pin side)
    ok   six scan chains of 1149 1149 1150 1149 1149 1149 flops, 10 lockup latches at their clock changes
    ok   scan chain heads and tails within 321 um of the closest flops to their pads
    ok   signal and clock wires on Metal1 to Metal5 only
    ok   scan nets 109.0 mm of 3185.5 mm routed signal wire (3.42%), 7157 nets, 6900 shared with functional loads, under 5%
    ok   clk_core  5731 flops, latency 4.436 to 4.815 ns, mean 4.535 ns, skew 0.379 ns (slow, late)
    ok   clk_half   768 flops, latency 4.509 to 4.619 ns, mean 4.544 ns, skew 0.110 ns (slow, late)
    ok   smp_clk    266 flops, latency 1.405 to 1.871 ns, mean 1.449 ns, skew 0.466 ns (slow, late)
    ok   tck        130 flops, latency 0.945 to 1.683 ns, mean 0.963 ns, skew 0.737 ns (slow, late)
    ok   10 SRAM clocks 0.340 to 0.713 ns ahead of the clk_core mean, target 0.50 +-0.25 ns
    ok   16 result outputs trail out_clk by at most 3.808 ns (sts_error) at the slow corner, limit 8.917 ns
    ok   16 result outputs trail out_clk by at least 0.359 ns (out_data[1]) at the fast corner, limit 0.050 ns
    CHECK ROUTED PASSED
    SCAN SHIFT PASSED: six chains of 1149 1149 1150 1149 1149 1149 flops
    FOUR-STATE PASSED: no control output unknown in 640 samples

Sign-off
--------

``make``'s own sign-off run (``signoff run signoff/georgina.toml -D
build=build/georgina --out build/signoff/georgina-georgina -j 7 --record``)
took 82 minutes, 80 of them in the DRC decks, beside pnr8's run. It wrote the
figure record ``runs/signoff.csv``::

    SIGNOFF OPEN georgina (not signed off): 27 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  routing      4 of 5 items passed   (the top_layer tool row)
    OPEN  electrical   41 of 46 items passed, 704 s
            fail capacitance/func/slow_1p08V_125C: 6 pins over; worst place24144/X 325.9 fF (at most 300), place23536/X 319 fF (at most 300)
            (the same in the other four modes; none at typical or fast)
    PASS  antenna      1 of 1 items passed, 351 s
    PASS  slack        99 of 99 items passed, 822 s
    PASS  drc          3 of 3 items passed, 4806 s
    PASS  lvs          26 of 26 items passed, 1665 s
    figures: ... power_mw=91.931 period_ns=8.333 setup_slack_ns=0.136 hold_slack_ns=0.057327 ...

The run passed lock, design, bench, gatesim, coverage, mutants, size, equiv,
rtl, structure, crossings, placement, macros, grid, antenna, power, ir, drc,
lvs, corners, parasitics, slack, clocks, sdc, constrained, exceptions and
goals. The static drop was 1.07% (12.8 mV) on VDD. Against pnr7:

.. list-table::
   :header-rows: 1

   * - Figure
     - pnr7
     - pnr8b
   * - setup, worst over the modes at slow (ns)
     - -0.265, 31 endpoints
     - +0.136
   * - hold, worst (ns)
     - +0.021
     - +0.057
   * - standard-cell slew and capacitance misses at slow
     - 0 and 8, and the ``test_mode`` pad's slew
     - 0 and 6
   * - antenna
     - one net at 648.5
     - passes; the strict deck finds no marker (``runs/antenna.rst``)
   * - router markers, open nets
     - 9 after the mend stage, 155 nets mended
     - 0 and 0; the mend stage had nothing to do
   * - DRC, LVS
     - no marker, passes
     - no marker, passes
   * - power
     - 91.97 mW
     - 91.93 mW

The run read the pending rows written from pnr8's sign-off checks
(e03c059), whose electrical row gave pnr8's 9 pins; after the run that row
took pnr8b's figures (``signoff/pending``). pnr8's own run, with the ECO of
512428f, is in ``runs/pnr8.rst``.
