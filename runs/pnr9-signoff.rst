pnr9: the sixth closure run
===========================

pnr9 is ``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` in a clean
checkout of its own (``runs/pnr9.rst``):

#. At 267bf69 ``make`` built synthesis, the floorplan, scan, placement, the
   tree and the first route. The first route's parasitics file is the same as
   pnr8's and pnr8b's, byte for byte after its date line.
#. ``make`` was stopped as the ECO stage began, the checkout was pulled to
   7c497cf, whose inputs up to the first route are those of 267bf69, and
   ``make`` was started again. It built the ECO and everything after it.
#. e12b1c6 (pending rows only) was pulled before the sign-off run started;
   it changes no stage input.

Every stage's inputs have the content of 7c497cf.

Own checks
----------

::

    CHECK FLOORPLAN PASSED                 (every fold unit 100% on its pin side)
    ok   six scan chains of 1149 1149 1150 1149 1149 1149 flops, 10 lockup latches at their clock changes
    ok   scan chain heads and tails within 321 um of the closest flops to their pads
    ok   signal and clock wires on Metal1 to Metal5 only
    ok   scan nets 109.0 mm of 3184.2 mm routed signal wire (3.42%), 7161 nets, 6900 shared with functional loads, under 5%
    ok   clk_core  5731 flops, latency 4.493 to 4.908 ns, mean 4.599 ns, skew 0.415 ns (slow, late)
    ok   clk_half   768 flops, latency 4.648 to 4.769 ns, mean 4.686 ns, skew 0.121 ns (slow, late)
    ok   smp_clk    266 flops, latency 1.442 to 1.918 ns, mean 1.489 ns, skew 0.476 ns (slow, late)
    ok   tck        130 flops, latency 0.956 to 1.694 ns, mean 0.974 ns, skew 0.738 ns (slow, late)
    ok   10 SRAM clocks 0.366 to 0.705 ns ahead of the clk_core mean, target 0.50 +-0.25 ns
    ok   16 result outputs trail out_clk by at most 4.040 ns (sts_error) at the slow corner, limit 8.917 ns
    ok   16 result outputs trail out_clk by at least 0.339 ns (out_data[1]) at the fast corner, limit 0.050 ns
    CHECK ROUTED PASSED
    SCAN SHIFT PASSED: six chains of 1149 1149 1150 1149 1149 1149 flops
    FOUR-STATE PASSED: no control output unknown in 640 samples

The routed check now reads its extraction at each corner's capacitance, as
sign-off does. Its clk_core mean is 0.064 ns later than pnr8b's.

Sign-off
--------

``make``'s own sign-off run (``signoff run signoff/georgina.toml -D
build=build/georgina --out build/signoff/georgina-georgina -j 7 --record``)
took 110 minutes, nearly all of them in the DRC decks, beside the strict
antenna deck. It wrote the figure record ``runs/signoff.csv``::

    SIGNOFF OPEN georgina (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  routing      4 of 5 items passed, 1135 s   (the top_layer tool row)
    PASS  electrical   46 of 46 items passed, 671 s
    PASS  slack        99 of 99 items passed, 689 s
    PASS  antenna      1 of 1 items passed, 136 s
    PASS  drc          3 of 3 items passed, 6604 s
    PASS  lvs          26 of 26 items passed, 1984 s
    figures: ... power_mw=91.907 period_ns=8.333 setup_slack_ns=0.047335 hold_slack_ns=0.056164 ...

The run passed lock, design, bench, gatesim, coverage, mutants, size, equiv,
rtl, structure, crossings, placement, macros, grid, antenna, power, ir, drc,
lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions and goals. The static drop was 1.07% (12.8 mV) on VDD and 0.84%
(10 mV) on VSS. Against pnr8b:

.. list-table::
   :header-rows: 1

   * - Figure
     - pnr8b
     - pnr9
   * - setup, worst over the modes at slow (ns)
     - +0.136
     - +0.047
   * - hold, worst (ns)
     - +0.057
     - +0.056
   * - standard-cell capacitance misses at slow
     - 6, up to 325.9 fF
     - 0
   * - router markers, open nets
     - 0 and 0
     - 4 after the first round, 0 and 0 after the mend stage
   * - strict antenna deck
     - 0 markers
     - 0 markers (``runs/antenna.rst``)
   * - DRC, LVS
     - no marker, passes
     - no marker, passes
   * - power
     - 91.93 mW
     - 91.91 mW

The only open row is the routing tool row, which the requirements let stand.
The design is not signed off, since only SIGNOFF PASS is.
