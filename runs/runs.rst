Runs
====

Every run below is ``make place`` at ``LANES = 8`` and eight threads, timed in
``func`` at slow_1p08V_125C with ideal clocks, 5% derates and the 250 ps setup
uncertainty, from the flow's placement report. Hold is the worst hold slack
with ideal clocks. No run has reached detailed routing, so there is no DRC
count yet. Area is the standard-cell and macro area that ``detailed_placement``
reports, over a core of 1,920.96 x 1,867.32 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Decided
   * - run1
     - placement
     - 38,873
     - -3.71
     - -165.88
     - -0.48
     - not run
     - none
     - 1,993,821
     - repair_timing strings buffers along adder carries
   * - run2
     - placement
     - 38,873
     - -4.19
     - -547.86
     - -0.48
     - not run
     - none
     - 1,987,659
     - repair without buffering alone is not enough
   * - run3
     - placement
     - 38,873
     - -1.50
     - -36.26
     - -0.47
     - not run
     - none
     - 1,987,122
     - timing-driven global placement
   * - run4
     - placement
     - 37,187
     - -0.51
     - -1.35
     - -0.47
     - not run
     - none
     - 2,019,032
     - delay-oriented ABC script
   * - run5
     - placement
     - 36,972
     - -0.76
     - -4.34
     - -0.45
     - not run
     - none
     - 2,017,248
     - noise-power sum of the clock correlator
   * - run6
     - global route
     - 36,828
     - -0.21
     - -0.32
     - -0.45
     - 0
     - none
     - 2,013,952
     - trial netlist placed within the 5% target
   * - pnr1
     - detailed route
     - 36,828
     - -2.64
     - -944.69
     - -0.11
     - 0
     - 0 router markers
     - 2,109,452
     - tree, routing and GDS streamed; 60 MHz domain 1.55 ns late
   * - pnr2
     - clock tree
     - 36,828
     - -12.46
     - -1,959.21
     - -0.08
     - not run
     - none
     - 2,129,327
     - register tree delayed to the 60 MHz domain; scan1's chains
   * - run7
     - clock tree
     - 36,828
     - -3.66
     - -570.27
     - 0.05
     - not run
     - none
     - 2,116,073
     - scan paths timed against the core clock in the flow SDC
   * - run8
     - placement
     - 38,443
     - 0.00
     - 0.00
     - -0.45
     - not run
     - none
     - 2,025,018
     - Kogge-Stone carry trees
   * - run9
     - placement
     - 38,309
     - 0.00
     - 0.00
     - -0.46
     - not run
     - none
     - 2,024,433
     - Han-Carlson carry trees, the flow's setting
   * - pnr3
     - GDS and sign-off
     - 38,309
     - -1.28
     - -14.07
     - -0.03
     - 0
     - 0 router markers
     - 2,121,477
     - u_fold_b15's logic split over two bands; ECO routes again
   * - pnr4a
     - detailed route, ECO stopped
     - 38,309
     - -1.10
     - -63.52
     - 0.05
     - 0
     - 0 router markers
     - not read
     - pin-edge budgets; ECO repair on global routes too slow
   * - pnr4b
     - clock tree, stopped in a hold session
     - 38,309
     - -2.44
     - -76.20
     - -0.02
     - not run
     - not run
     - not read
     - fold-unit fences; 0.2 ns test-mode hold margin overfills them
   * - pnr5
     - GDS and sign-off
     - 38,309
     - -4.63
     - -218.95
     - -0.11
     - 0
     - 0 router markers
     - 2,143,928
     - fences cost b11's fold loop 5 ns; SRAM pins clean
   * - pnr6
     - GDS and sign-off
     - 38,309
     - -2.16
     - -116.06
     - +0.01
     - 0
     - 0 router markers
     - 2,137,077
     - strip-and-block fences with named cells only; the ECO's second route costs 1.7 ns
   * - pnr6b
     - ECO of pnr6 again, to GDS
     - 38,309
     - -1.74
     - -80.41
     - -0.20
     - 0
     - 0 router markers
     - 2,137,077
     - estimate-based ECO repair leaves hold misses; reverted
   * - eco1
     - incremental ECO of pnr6's route, stopped in the router
     - 38,309
     - -0.504 (input)
     - -15.03 (input)
     - -0.130 (input)
     - 0
     - 411,538 markers in the first pass
     - 2,137,077
     - extraction in the ECO's session breaks the incremental route
   * - eco2
     - incremental ECO of pnr6's route, two rounds, stopped in round 2's router
     - 38,309
     - -1.569 after round 1 (scenes)
     - -105.1
     - -0.054
     - 0
     - 0 after round 1, 4 to 12 in round 2
     - 2,137,077
     - new fanout buffers need sizing; nets over changed cells route again
   * - pnr7
     - GDS and sign-off
     - 38,309
     - -0.33
     - -6.44
     - -0.03
     - 0
     - 9 router markers (mend stage)
     - 2,137,077
     - one incremental ECO round and a mend stage
   * - eco8a
     - ECO of pnr8's first route at 92f9485, GDS, partial sign-off
     - 38,309
     - -1.415
     - -1.46
     - +0.005
     - 0
     - 0, no net open
     - 2,137,077
     - estimates for changed nets fixed; one rebuffer chain of 60 cells made
       the worst path
   * - pnr8
     - GDS and sign-off, ECO at 512428f
     - 38,309
     - +0.121
     - 0.00
     - +0.002
     - 0
     - 0, no net open
     - 2,137,077
     - rebuffer chains removed: setup passes at sign-off; 9 capacitance misses
   * - pnr8b
     - GDS and sign-off, ECO at 601bd02
     - 38,309
     - +0.109
     - 0.00
     - +0.014
     - 0
     - 0, no net open
     - 2,137,077
     - nets over their capacitance split: 6 misses left, at 1.12 times the
       flow's extraction
   * - eco9
     - ECO trial on pnr8's first route at 267bf69, then f43854d and 7c497cf
     - 38,309
     - -0.161
     - -1.24
     - +0.004
     - 0
     - 4 after the round, 0 after the mend stage
     - 2,137,077
     - the round's reroute takes nets over their limit: a capacitance round
       and a mend stage that clears the nets near each marker
   * - pnr9
     - GDS and sign-off, ECO at 7c497cf
     - 38,309
     - -0.163
     - -1.26
     - +0.018
     - 0
     - 0, no net open
     - 2,137,077
     - the ECO reads each corner's capacitance: no capacitance miss; timed
       at 1.12 times the nominal capacitance, unlike the rows above
   * - pnr10
     - GDS and sign-off, from an empty build at dca3943
     - 38,309
     - -0.129
     - -1.70
     - +0.050
     - 0
     - 0, no net open
     - 2,140,874
     - sign-off reads the kit's Liberty; hold delay kept off setup-critical
       nets and the core tree 0.5 ns after the 60 MHz tree: 1,527 delay cells
       against 1,990, setup still open
   * - eco10
     - second ECO round by hand on pnr10's first round
     - 38,309
     - -0.031
     - -0.03
     - +0.049
     - 0
     - 0, no net open
     - 2,140,874
     - a second round closes most of the first round's loss from estimate to
       route
   * - pnr11
     - clock tree, gated RTL with spares and the pinned outline
     - 37,301
     - -5.670
     - -633.53
     - -0.422
     - not run
     - not run
     - not kept
     - the tree builder stops on the out_clk pad once clk_half has gated
       branches; the 60 MHz tree then runs to 6.89 ns at slow
   * - pnr12
     - clock tree, no gate on clk_half
     - 37,978
     - -6.452
     - -618.92
     - -0.147
     - not run
     - not run
     - not kept
     - 588 balance cells and 4,021 hold delay cells from gates on the macro
       tree
   * - pnr13
     - clock tree, gates on the register tree where one fits
     - 37,978
     - -5.049
     - -428.99
     - -0.202
     - not run
     - not run
     - not kept
     - the two-corner session's hold misses behind clock gates are false;
       fixes in bf805d9
   * - pnr14
     - first ECO round, from an empty build at bf805d9
     - 37,978
     - -6.632
     - -1,466.50
     - -0.913
     - not read
     - not run
     - not kept
     - 3,379 hold delay cells from the gated branches' skew at fast; the ECO
       round stops with GRT-0703 in its setup repair
   * - pnr15
     - clock tree, from an empty build at de7cb8e
     - 37,978
     - -1.338
     - -67.27
     - -0.460
     - not run
     - not run
     - not kept
     - gates within 900 um join the register tree (95 of 96); 2,030 hold
       delay cells
   * - pnr16
     - first ECO round, from an empty build at 53be6c0
     - 37,978
     - -2.933
     - -255.63
     - -0.181
     - 0 router violations
     - not run
     - not kept
     - the first finished route of the gated design; GRT-0703 again, in the
       setup repair's buffer removal
   * - pnr18
     - route and on, 4fc810d on pnr16's stitched database
     - 37,978
     - -0.752
     - -30.20
     - -0.410
     - not read
     - not run
     - not kept
     - figures of its tree stage; setup repair with buffers and the clock
       mux's test input on the trunk: 1,305 hold delay cells
   * - pnr19
     - first ECO round, a trial of legal-site passes on pnr18's route
     - 37,978
     - -0.616
     - -14.0
     - not read
     - not run
     - not run
     - not kept
     - estimates after its third setup repair; stopped with GRT-0703 when it
       took out displaced buffers; legalization cost about 0.1 ns
   * - pnr20
     - first ECO round, ba7e5b0 on pnr18's tree
     - 37,978
     - -2.991
     - -249.08
     - -0.184
     - 0 router violations
     - not run
     - not kept
     - routed; SRAM input diodes in the fences: SRAM input wire 251 to
       72 mm, slew and capacitance violations 174 to 70; the first ECO
       round's extraction read -2.824 ns, TNS -108.66 ns
   * - pnr21
     - first ECO round, from an empty build at ba7e5b0
     - 37,978
     - -2.991
     - -249.08
     - -0.184
     - 0 router violations
     - not run
     - not kept
     - tree and route as ctsE and pnr20 at seven threads; stopped
   * - pnr22
     - placement, d738afe from the floorplan on
     - 37,978
     - not read
     - not read
     - not read
     - not run
     - not run
     - not kept
     - collar registers in their fences; legalization stopped with DPL-0017,
       the rule reverted (d0d09c3)
   * - pnr23
     - clock tree, d738afe with a wider legalization search
     - 37,978
     - -1.514
     - -49.59
     - 0.057
     - not run
     - not run
     - not kept
     - 1,796 hold delay cells against 1,305; not taken
   * - pnr24
     - first ECO round, 2ed6f2b (mended RTL) from its synthesis
     - 38,100
     - -2.018
     - -137.00
     - -0.187
     - 0 router violations
     - not run
     - not kept
     - route's extraction; check-floorplan failed on pnr24r (u_fold_b15's
       collar read cells north of its macro), so stopped
   * - pnr24r
     - sign-off, pnr24's route without the ECO round
     - 38,100
     - -2.018
     - not read
     - -0.945
     - 0 router violations
     - 0
     - not kept
     - SIGNOFF FAIL (slack, clocks, electrical); power 72.80 mW and drop
       0.77% at the drop condition; LVS passed
   * - pnr25
     - first ECO round, a115e63 and 21531a7 (collar registers in their
       fences)
     - 38,100
     - -2.666
     - -211.17
     - -0.541
     - 0 router violations
     - not run
     - not kept
     - route's extraction; tree -0.549 ns with 1,821 hold delay cells;
       stopped for pnr26
   * - pnr25r
     - sign-off, pnr25's route without the ECO round
     - 38,100
     - -2.666
     - not read
     - -0.576
     - 0 router violations
     - 0
     - not kept
     - SIGNOFF FAIL (slack, clocks, electrical); shift simulation failed in
       chain 5 behind tdo_c2p's lockup latch
   * - pnr26
     - first ECO round, 331e856 from the stitch stage
     - 38,100
     - -4.314
     - -250.19
     - -0.322
     - 0 router violations
     - not run
     - not kept
     - route's extraction; the ECO round's extraction read -1.695 ns
       (TNS -85.93 ns), hold -0.051 ns slow and +0.047 ns fast, 17 slew and
       capacitance violations; stopped in the GDS fill
   * - pnr26r
     - sign-off, pnr26's route without the ECO round
     - 38,100
     - -4.314
     - not read
     - -0.423
     - 0 router violations
     - 0
     - not kept
     - SIGNOFF FAIL (slack, clocks, electrical, now pending); own checks pass
       but check-routed; 73.91 mW and 0.77% drop at the drop condition
   * - pnr27
     - first ECO round, bb0a264 (TAP update on the falling edge, a lockup
       latch at every clock change) from its synthesis
     - 37,812
     - -4.686
     - -238.91
     - 0.036
     - 0 router violations
     - 0
     - not kept
     - ECO round's extraction (route's -9.104 ns); SIGNOFF OPEN (routing
       tool row, setup, clocks, electrical), hold passes; 75.01 mW and 0.80%
       drop at the drop condition; 2,980 hold delay cells
   * - pnr27r
     - sign-off, pnr27's route without the ECO round
     - 37,812
     - -9.104
     - not read
     - -2.305
     - 0 router violations
     - 0
     - not kept
     - SIGNOFF OPEN (routing tool row, slack, clocks, electrical); 74.12 mW
       and 0.80% drop at the drop condition

Cells are standard cells without pads, ties and buffers, as ``flow/synth.tcl``
counts them. run1's figures are those of its second placement, with setup
repair; its first placement, without any timing repair, read WNS -8.81 ns and
TNS -12,428 ns.

run7 and pnr3 are timed like pnr1 and pnr2, pnr3, pnr5, pnr6 and pnr6b after their ECO
round with extracted parasitics, and their area is that after the tree. pnr4a
is timed after its tree and hold sessions, one corner a session, and pnr4b
after its tree, both corners in one session (``runs/pnr4.rst``, and
``runs/pnr5-signoff.rst`` for pnr5, ``runs/pnr6.rst`` for pnr6 and pnr6b, ``runs/pnr7.rst``
for eco1, eco2 and pnr7, ``runs/pnr8.rst`` for eco8a, pnr8 and pnr8b, ``runs/pnr9.rst`` for eco9
and pnr9, ``runs/pnr10.rst`` for pnr10 and eco10, ``runs/pnr11.rst`` for pnr11 to pnr13, whose figures are the tree stage's with both corners in one session, ``runs/pnr14.rst`` for pnr14 and pnr15, ``runs/pnr16.rst`` for pnr16 to pnr18 and the tree trials ctsA to ctsE, ``runs/pnr19.rst`` for pnr19 to pnr23, and ``runs/pnr24.rst`` for pnr24 to pnr26r, and ``runs/pnr27.rst`` for pnr27 and pnr27r). run8 and run9 are
placements at four threads, run7 and pnr3 ran at eight (``runs/run7.rst``,
``runs/pnr3.rst``).

pnr1 and pnr2 are timed after the clock tree with propagated clocks, one
corner a session: WNS and TNS at slow_1p08V_125C, hold at fast_1p32V_m40C.
Their WNS and TNS come from scan paths that only the flow's SDC times, and
their worst functional setup is -0.91 and -1.18 ns (``runs/pnr1.rst``). Area
is the ``report_design_area`` figure after the tree, and pnr1's routing
marker count is that of the detailed router.

Choice of LANES
---------------

Synthesis alone (``make synth``, the delay script, RTL of run6) at three lane
counts:

.. list-table::
   :header-rows: 1

   * - LANES
     - Standard cells
     - Dump reads
     - Build
   * - 4
     - 34,612
     - 10,880
     - build/lanes4
   * - 8
     - 36,828
     - 5,920
     - run6
   * - 12
     - 39,894
     - 4,224
     - build/lanes12

Every count lies above the planned 32,000, and the count nearest it (4 lanes)
misses the dump limit of 6,200 cycles. We chose 8 lanes, the smallest count
that meets the dump limit (7 lanes need 7,136 reads). The design is 15% above
the planned cell count at that setting.
