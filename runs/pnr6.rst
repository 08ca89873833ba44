pnr6: fence shape and membership, the scan_en tree and the clock gates' outputs
================================================================================

pnr6 is the second closure run. It changes five things against pnr5
(``runs/pnr5-signoff.rst``): the fold-unit fences' shape and
membership, a balanced ``scan_en`` tree, a buffer at each clock gate's output
when that drives a long net, SRAM diodes outside the fences, and 25% margins
on the ECO's slew and capacitance repair. The placement trials below were judged before the run.

Fence trials at placement
-------------------------

In pnr5 each fence was a strip as wide as the macro (686 to 703 um) and 15 to 19
rows deep, and ``join_fences`` put into it the unit's named cells and every
anonymous cell whose fanout ended only at the unit (cone), or whose
neighbours were mostly in the unit (vote): about 11,000 cells. The fold loop
(``sample_s5`` and ``hit*_s5`` through the 12-bit add, the high-bit compare and
the clamp, to ``write1_data_q``) gathers bits from the whole word and drives
all 32 result bits in one cycle. In the strip its gates lay along 600 um: in
pnr5's final database the path ran from x = 1,198 to 1,824 um and back to
1,381 um, with ``sg13g2_a221oi_1`` stages driving 40 to 90 fF, and the ECO's
repair could not rebuffer it (RSZ-0075 on ``_111465_`` and six other
drivers).

The new fence has two boxes: a strip of ``FENCE_STRIP_ROWS`` rows along the
pin edge, as wide as the macro, for the registers at the bit-sliced data
pins, and a block of ``FENCE_BLOCK_SHARE`` of the macro's width, centred
beyond the strip. Three trials ran ``make place`` from pnr5's netlist at four
threads, side by side (build folders ``georgina-exp/A``, ``B`` and ``C``):

.. list-table::
   :header-rows: 1

   * - Trial
     - Strip rows
     - Block share
     - Members
     - Cells joined at floorplan
     - Placed WNS (ns)
     - Placed TNS (ns)
     - Worst path
   * - pnr5 (strip only)
     - 15 to 19 (the whole fence)
     - none
     - name, cone, vote
     - about 11,000
     - -1.02
     - -27.85
     - ``u_fold_b11`` fold loop
   * - A
     - 5
     - 0.45
     - name, cone, vote
     - 11,139
     - -2.23 before setup repair (stopped there)
     - -220.5 before setup repair
     - ``u_fold_b15`` fold loop
   * - C
     - 3
     - 0.50
     - name, cone, vote
     - 11,139
     - -4.11
     - -404.05
     - ``u_fold_b11`` fold loop
   * - B
     - 5
     - 0.45
     - name only
     - 1,804
     - -0.51
     - -1.25
     - lane 1, ``code`` to ``low_q[20]``

A first try of C with a block of 30% of the width stopped in the floorplan
(``fence of a15 overlaps another fence``): the facing fences of band 1 need
more than its 265 um. With the logic in the fence the fold loop stays
spread whatever the shape; with the unit's named cells only (its registers,
collar, read-data capture registers, and the SRAM input buffers and diodes
that the flow adds to the group), the timing-driven placer keeps the loop's
logic compact beside them, and no fold unit is among the worst paths. The
floorplan check on B's placed database passed, with every unit 100% on its
pin side and no read-side cell off it. pnr6 took B's membership.

Starts of pnr6
--------------

pnr6 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout,
first started at 56dec4e with an empty build folder. Four starts were
stopped; for each, the fix was committed, pulled into the same checkout, and
``make`` started again, so it kept every stage whose inputs' content had not
changed:

#. At 56dec4e the ``scan_en`` tree found only 6 loads on the pad's net: the
   timing-driven global placement had already strung the enable on its
   chains. We stopped it in the tree stage.
#. At b1123f9 the chain's buffers were destroyed through odb first, and
   ``repair_design`` stopped in the placement stage on signal 11 (a dead pin
   in ``findFlatDbNet``). They are now removed with ``remove_buffers``.
#. At 309e4e3 (B's fence: a 5-row strip and a 25% margin) the route stage's
   legalization stopped: ``[ERROR DPL-0017] cannot place instance
   u_core.u_fold_a11.u_ram.g_macro.u_macro_842``, a tie cell in the row at the
   pins, among SRAM input buffers, ties and collar registers, once the SRAM
   diodes had joined the fence. With membership by name the fences were sized
   on 10,500 to 13,600 um2 at the floorplan and held 13,800 to 17,800 um2
   after the tree. That start's tree stage read -1.096 ns of setup at slow
   (TNS -8.4 ns, lane 1 ``code`` to ``low_q[20]``; pnr5: -2.49 ns), and its
   hold sessions ended between +0.05 and +0.18 ns. The same legalization on
   its tree-stage database passes with the diodes left out of the fences.
#. 392581f widened the strip to 8 rows and the margin to 50%. While it placed,
   01514c0 took the diodes out of the fences and reworded two flow comments,
   so we stopped it and started again at 01514c0, which then ran every stage
   from the floorplan on. Synthesis stayed from the first start, since its
   inputs are the same in every one of these commits.

scan_en
-------

In pnr5 ``scan_en`` reached its 6,902 SCE pins through a chain of up to 60
``sg13g2_buf_1`` behind 7 hold delay cells, and arrived at the falling-edge
capture registers 28 ns after its pad (capture setup -18.5 ns at
``tdo_c2p``, -11.2 ns at ``u_smp_capture.fall_a_q[9]``). The chain is made by
the timing-driven global placement, whose repair keeps its buffers: on pnr6's
first placed database the enable's net held 1,062 chained buffers. The
placement stage now removes them (``remove_buffers``; destroying them through
odb left ``repair_design`` a dead pin and it stopped on signal 11) and builds a
balanced tree (``flow/trees.tcl``): clusters of at most 8 loads by location,
never mixing a fence with the free area, a buffer at each cluster's centre,
and so on up: 994 buffers in four levels. On pnr6's placed database, in
capture at slow with estimated wires, the enable reaches the falling-edge
capture registers at 13.6 ns for 19.35 ns required.

Clock gates
-----------

The kit's only clock gate, ``sg13g2_slgcp_1``, sits by its enable logic, and
the tree builder puts the gated tree's root at the centre of the gated
registers. In pnr5, lane 3's gate drove 295 um of clock wire to that root
(222 fF routed, 1.40 ns of slew at slow), and the divider's gate drove the
60 MHz mux 750 um away. The lane's registers came 1.8 ns after the clk_core
port-register mean in capture, and 16 of its clock pins were over 150 ps at
typical. The tree stage now puts an ``sg13g2_buf_16`` at each gate output whose
loads lie further than one leaf cluster's diameter (60 um) from it, ahead of
the balance chains.

Placement, tree and first route
-------------------------------

From ``place_timing.rpt``, ``cts.rpt``, ``route.rpt`` and ``eco.rpt`` of pnr6
(slow, both corners in one session):

.. list-table::
   :header-rows: 1

   * - Stage
     - pnr5 setup WNS / TNS (ns)
     - pnr6 setup WNS / TNS (ns)
     - pnr6 hold WNS (ns)
   * - placement (estimate, ideal clocks)
     - -1.02 / -27.85
     - -0.07 / -0.20
     - 
   * - tree and hold sessions (estimate)
     - -2.49
     - -0.044 / -0.116
     - -0.073 (slow), +0.039 (fast)
   * - first route (extracted)
     - -5.175 / -213.2
     - -0.504 / -15.03
     - -0.130 (fast)
   * - after the ECO's second route (extracted)
     - -4.631 / -219.0
     - -2.163 / -116.1
     - +0.011 (fast)

The tree stage's hold sessions, one mode and corner each, ended at +0.048 ns
or better. The
first route had no overflow and no router marker (3.39 m of wire, 2 antenna
rounds).

The ECO's second route
----------------------

The ECO repairs on the first route's extracted wires and then routes every
signal net again. Its repair took setup from -0.504 to +0.001 ns and put in 86
design-repair buffers and 110 hold buffers, but after the second route setup
was -2.163 ns, with 78 slew and capacitance misses (55 after the first route).
The worst path runs from ``u_fold_b11.sample_s5[7]``, a register that
synthesis shares between fold units, to ``u_fold_b23.write1_data_q[17]``:

::

     4    0.342    2.154    1.556    7.448 ^ fanout27910/X (sg13g2_buf_1)
     8    0.226    1.425    1.576    9.025 ^ fanout27909/X (sg13g2_buf_1)
    ...
                                    -2.163   slack (VIOLATED)

Both buffers come from the ECO's ``repair_design``. A buffer that the repair
adds has no extracted wires, so the repair sized it on wire-load models
(``[WARNING EST-0027] no estimated parasitics. Using wire load models.``), and
the second route gave its net 342 fF. The same cause explains some of the
electrical misses after the ECO in pnr5.

A trial, pnr6b, ran the ECO again on pnr6's routed database (a copy of its
build folder, at 907354c) with Steiner estimates for every net after the setup
repair, and a second slew and capacitance repair before hold repair:

.. list-table::
   :header-rows: 1

   * - After the second route (``eco.rpt``)
     - pnr6
     - pnr6b
   * - setup, slow (ns)
     - -2.163 (TNS -116.1)
     - -1.738 (TNS -80.4)
   * - hold, slow (ns)
     - -0.016
     - -0.288
   * - hold, fast (ns)
     - +0.011
     - -0.196
   * - slew and capacitance misses
     - 78
     - 52

The worst setup path was the same shared ``sample_s5`` register driving
``u_fold_b23``'s fold loop, so the estimated wires did not see what the second
route does to that long net either, and hold repair on estimated wires left
the SRAM data inputs of ``u_fold_b15`` short (``A_DIN[1]`` -0.20 ns at slow).
A hold miss is worse than the setup gain, so we stopped pnr6b at its GDS and
reverted the change. The ECO stays a repair on the extracted first route
followed by a full second route, and pnr6 is the closure run. The way out is an
incremental second route that keeps the first route's wires, which the
macros' off-track pins still block (``runs/pnr4.rst``).

pnr6's own checks and sign-off run are recorded in ``runs/pnr6-signoff.rst``.
