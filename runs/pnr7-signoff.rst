pnr7: the third closure run
===========================

pnr7 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean
checkout in one build folder. It was started at 37cf5f7 and stopped four
times, once by a failing own check; each time the fix was committed, pulled into the same checkout, and
``make`` started again, so it kept every stage whose inputs' content had not
changed (``runs/pnr7.rst``):

#. 37cf5f7 built synthesis to the first route; 8181777 (the ECO's scene
   set-up, found on trial eco2) was pulled before the ECO started.
#. At 66cc13f (new buffers sized, markers' nets routed again) the ECO ran
   again from its first round. It was stopped in round 2's route, which had
   stalled at 10 markers.
#. At 50ef8e6 (one round by default) the build went on from the first round's
   database. ``check-routed`` then failed on 20 scan nets without wire, 155
   nets open in all, and stopped ``make``.
#. At bbc88d6 the mend stage started, and was stopped in its first route,
   stalled at 10 markers; c343a73 (marker passes over the nets around them)
   then ran the mend stage, fill, GDS, views, every own check and the sign-off
   run. 58e32d8 (pending rows) had come in between.

Every stage's inputs have the same content at c343a73: the stages before the
ECO did not change after 37cf5f7, and ``flow/eco.tcl`` did not change after
66cc13f. The first route's report matches pnr6's line for line but for the
run times.

Own checks
----------

::

    CHECK FLOORPLAN PASSED                 (every fold unit 100% on its pin side)
    ok   six scan chains of 1149 1149 1150 1149 1149 1149 flops, 10 lockup latches at their clock changes
    ok   scan chain heads and tails within 321 um of the closest flops to their pads
    ok   signal and clock wires on Metal1 to Metal5 only
    ok   scan nets 109.0 mm of 3207.9 mm routed signal wire (3.40%), 7157 nets, 6900 shared with functional loads, under 5%
    ok   clk_core  5731 flops, latency 4.423 to 4.818 ns, mean 4.527 ns, skew 0.395 ns (slow, late)
    ok   clk_half   768 flops, latency 4.557 to 4.668 ns, mean 4.592 ns, skew 0.112 ns (slow, late)
    ok   smp_clk    266 flops, latency 1.357 to 1.827 ns, mean 1.405 ns, skew 0.470 ns (slow, late)
    ok   tck        130 flops, latency 0.945 to 1.682 ns, mean 0.963 ns, skew 0.737 ns (slow, late)
    ok   10 SRAM clocks 0.323 to 0.726 ns ahead of the clk_core mean, target 0.50 +-0.25 ns
    ok   16 result outputs trail out_clk by at most 3.740 ns (sts_error) at the slow corner, limit 8.917 ns
    ok   16 result outputs trail out_clk by at least 0.367 ns (out_data[1]) at the fast corner, limit 0.050 ns
    CHECK ROUTED PASSED
    SCAN SHIFT PASSED: six chains of 1149 1149 1150 1149 1149 1149 flops
    FOUR-STATE PASSED: no control output unknown in 640 samples

Every own check passed, the SRAM clock lead among them for the first time
(pnr6: 0.04 to 0.71 ns).

Sign-off
--------

``make``'s own sign-off run (``signoff run signoff/georgina.toml -D
build=build/georgina --out build/signoff/georgina-georgina -j 8 --record``)
took 55 minutes, 49 of them in the DRC decks. It wrote the figure record
(``--record``) that ``runs/signoff.csv`` held until pnr8b::

    SIGNOFF FAIL georgina (not signed off): 25 passed; failed: antenna; open: routing, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: net27887 on Metal3 at place24379/A (ratio 648.46, at most 200.00)
    OPEN  slack        96 of 99 items passed
            fail setup/func/slow_1p08V_125C: -0.26538 ns (at least 0), u_core.u_fold_a11.hit3_s5$_DFF_PN0_/Q to u_core.u_fold_a11.write1_data_q[0]$_SDFF_PP1_/D; 31 of 14882 endpoints miss, by 4.612 ns in all
            (the same in mbist and jtag)
    OPEN  electrical   31 of 46 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst pad_test_mode/p2c 1.424 ns (at most 1.2)
            fail capacitance/func/slow_1p08V_125C: 8 pins over; worst place23584/X 361.2 fF (at most 300), place23553/X 323.7 fF (at most 300)
            fail capacitance/func/typ_1p20V_25C: 1 pins over; worst place23584/X 323.6 fF (at most 300)
            (the same in the other modes)
    OPEN  routing      4 of 5 items passed   (the top_layer tool row)
    PASS  drc          3 of 3 items passed, 2951 s
    PASS  lvs          26 of 26 items passed, 1193 s
    figures: ... power_mw=91.973 period_ns=8.333 setup_slack_ns=-0.26538 hold_slack_ns=0.021382 ...

The pending rows that this run read were written from the run without the DRC
decks below, and the slack row still named a hold miss that the mend stage's
database no longer has. After the run the rows took its figures, and an
antenna row was added (``signoff/pending``).

Beside it, a run of every check but drc and the function checks (bench,
coverage, mutants) was started on the same build as soon as the views were
written, with its own output folder (``build/signoff/georgina-pnr7-nodrc``),
so that the figures were known before the DRC decks ended. It gave the same
figures for every check that both ran.

The run passed lock, design, bench, gatesim, coverage, mutants, size, equiv,
rtl, structure, crossings, placement, macros, grid, power, ir, drc, lvs,
corners, clocks, sdc, constrained, exceptions, parasitics and goals. Against
pnr6:

.. list-table::
   :header-rows: 1

   * - Figure
     - pnr6
     - pnr7
   * - setup, slow, func, mbist and jtag (ns)
     - -2.48, 131 endpoints
     - -0.265, 31 endpoints
   * - hold, worst (ns)
     - -0.076 (shift and capture, fast)
     - +0.021, every mode and corner
   * - standard-cell slew and capacitance misses at slow
     - 31 and 16
     - 0 and 8 (and one pad output's slew)
   * - antenna
     - one net at 249.5 (Metal2)
     - one net at 648.5 (Metal3), routed by the mend stage, which has no antenna round
   * - parasitics
     - one net extracted in two parts
     - passes
   * - DRC, LVS
     - no marker, passes
     - no marker, passes
   * - power
     - 91.9 mW
     - 91.97 mW

The mend stage's route ended with 9 router markers (Metal2 shorts at cell
pins); the kit's DRC decks find no marker in the GDS and LVS matches every
net.
