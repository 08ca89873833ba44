pnr10: the kit's Liberty at sign-off, hold delay off the setup paths
===================================================================

pnr10 is ``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` in a fresh clone
of dca3943 with an empty build folder, started once and never stopped. It was
meant to be release 1.1. It is not, because setup is still open on the kit's
views (below). A second clean run, of 59ecaa7 with no tree skew
(``CORE_HALF_SKEW`` 0), stopped in its first ECO round: an SRAM output,
``u_fold_b11``'s ``B_DOUT[0]``, was over its capacitance limit, and the split
looked its pin up with the bus index escaped, which matched nothing. 33461a0
mends the lookup.

Why sign-off changed
--------------------

Sign-off timed the standard cells with the flow platform's copy of the views
(revision 0.1.3), and the flow with the kit's (revision 0.1.4). We ran
``signoff run --only timing`` (signoff 1.6d) on pnr9's build with the kit's
views named under each ``[[corner]]``:

.. code-block:: text

   FAIL  slack        96 of 99 items passed, 1076 s
   figures: setup_slack_ns=-0.16319 hold_slack_ns=0.017566

pnr9 passed at +0.047 ns with the platform's views. ``signoff/georgina.toml``
now names the kit's views, the ones the flow reads, so the flow's slow scene
and sign-off agree (pnr9's ECO report read -0.163 ns as well).

Cause of the setup miss
-----------------------

On pnr9's final database with the kit's views, the four worst endpoints at
slow (``u_core.rec_data[486]``, ``[493]``, ``[488]``, ``[490]``) start at
``u_core.rec_data[433]`` or ``u_core.dl_capture[0]`` and pass ``hold27836``
or ``hold27060`` (``sg13g2_dlygate4sd3_1``, 0.65 ns at slow). Each delay cell
sat on the register's whole functional fanout, ahead of a placement buffer
that fed both the setup-critical logic and the 60 MHz record load.

``repair_timing -hold`` walks a hold path from its start and puts the delay on
the first net whose setup can take it. The hold sessions after the tree load
one corner each, so the fast session sees only fast setup, where every path has
about 4 ns to spare. The need itself comes from the clock relation. With the
trees balanced at slow, the 60 MHz registers come late at fast, and pnr9's fast
hold session found 698 endpoints short by up to 0.454 ns.

Changes
-------

- Every hold repair first marks the nets with under 0.8 ns of slow setup
  (``HOLD_SETUP_GUARD``) untouchable, then repairs again without the mark for
  what is left (``flow/hold_guard.tcl``). 0.8 ns is the slow delay of the delay
  cell with pnr9's 0.12 ns loss from the tree stage to sign-off on top. The
  one-corner hold sessions take the list from the tree stage's two-corner
  session.
- The core register tree targets the 60 MHz mean plus ``CORE_HALF_SKEW``
  (0.5 ns at slow), and the 60 MHz chain aims that much under it.
- The ECO repairs setup to ``ECO_SETUP_MARGIN`` (0.1 ns). pnr9's round ended
  at -0.060 ns on its estimates and read -0.163 ns on its extraction.
- The ECO round's own route passes clear every net within 2, 4 and 6 um of
  the markers, in place of only the marked nets.
- ``make hold-cells`` counts the delay cells by the clocks of the worst hold
  path through each at fast, and by setup slack band at slow.

Tree and hold stage
-------------------

From ``cts.rpt`` and ``cts_hold_*.rpt``:

.. list-table::
   :header-rows: 1

   * -
     - pnr9
     - pnr10
   * - tree-stage repair (two corners), delay cells
     - 603
     - 882 guarded, 7 after
   * - fast ``func`` session, worst hold before repair
     - -0.454 ns
     - -0.215 ns
   * - fast ``func`` session, delay cells
     - 1,180
     - 484 guarded, 0 after
   * - slow setup at the tree stage, one corner, after the hold sessions
     - -0.58 ns (``rec_data[493]``)
     - -0.13 ns (``u_post_corr`` lane 4 ``carry_q``)

A trial of the guard alone (no skew) on pnr9's stitched database gave the
same tree stage as the no-skew clean run, byte for byte. It read -0.04 ns of
setup at slow after the hold sessions, against pnr9's -0.58 ns, with 1,187
delay cells in the fast session. The skew halved the fast session's need and
its delay cells, and cost 0.09 ns of setup at the tree stage on the paths into
the lanes' gated trees.

Delay cells by crossing
-----------------------

``make hold-cells`` on the final database with the ECO's extraction
(``hold_cells_fast.rpt``; pnr9 by the same script):

.. list-table::
   :header-rows: 1

   * - Worst hold path through the cell, fast
     - pnr9
     - pnr10
   * - ``clk_core`` to ``clk_core``
     - 758
     - 916
   * - ``clk_core`` to ``clk_half``
     - 809
     - 465
   * - ``clk_half`` to ``clk_core``
     - 18
     - 45
   * - ``clk_half`` to ``clk_half``
     - 329
     - 17
   * - ``smp_clk`` to ``smp_clk``
     - 13
     - 13
   * - no timed path in ``func``
     - 63
     - 71
   * - total ``sg13g2_dlygate*``
     - 1,990
     - 1,527

At slow, 7 of pnr9's delay cells sat on paths with negative setup slack. In
pnr10 the only 3 are the clock balance cells at the root of the core register
tree, which every core path passes. No hold delay cell is on a failing path.

ECO
---

From ``eco_round1.rpt``, ``eco_capacitance.rpt``, ``eco_mend.rpt`` and
``eco.rpt``:

.. list-table::
   :header-rows: 1

   * -
     - pnr9
     - pnr10
   * - slow setup on the first route (flow's slow scene)
     - -0.737 ns, TNS -61.28 ns
     - -1.018 ns, TNS -81.61 ns
   * - changed cells, cleared nets
     - 155, 391
     - 143, 374
   * - round's detailed route
     - 4,352 s, 4 markers after 3 passes
     - 2,182 s, no marker
   * - capacitance round
     - 4 drivers resized
     - 3 drivers resized
   * - slow setup after the ECO
     - -0.163 ns
     - -0.129 ns, TNS -1.70 ns
   * - fast hold after the ECO
     - +0.018 ns
     - +0.050 ns

The round's repair reached +0.041 ns on its estimates and read -0.129 ns on
its extraction. The worst endpoints are ``u_fold_a11``'s ``write1_data_q``,
from ``hit3_s5`` through ``_118767_`` (``sg13g2_nor4_2``), which drives
0.06 pF with 0.88 ns of slew at slow once routed. The round's route had no
marker, so its clearing passes never ran, and the mend stage found nothing to
do.

Trials of a second round
------------------------

Both trials ran ``flow/eco.tcl`` by hand at seven threads in build folders of
their own, on copies of pnr10's databases, with the ECO scripts of 33461a0.

- A second round on pnr10's first round (``ECO_SETUP_MARGIN`` 0.1) repaired to
  +0.101 ns on its estimates, changed 32 cells, routed 84 nets in 1,438 s with
  no marker, and read -0.031 ns of setup at slow (one endpoint) and +0.049 ns
  of hold on its extraction.
- Two rounds from pnr10's first route with ``ECO_SETUP_MARGIN`` 0.2: the
  first changed 178 cells and routed in 2,325 s, and read -0.048 ns (TNS
  -0.24 ns) on its extraction; the second changed 27 cells, routed in 1,489 s,
  and read -0.014 ns at slow (one endpoint, ``u_post_corr`` lane 0
  ``carry_q``) and +0.048 ns of hold at fast. Neither route had a marker.

The lane's ``carry_q`` stays the limit in every round. Its repair stops at
+0.015 to +0.041 ns on the estimates, on the path from the register tree into
the lane's gated tree, which the tree skew shortened. ``flow/backend.mk`` now
runs two rounds at a 0.2 ns margin; no run from an empty build has used it.

Sign-off
--------

``make``'s sign-off run gave SIGNOFF FAIL: 26 passed; failed: parasitics,
slack; open: routing (``runs/signoff.rst``). Setup is -0.129 ns at slow in
``func``, ``mbist`` and ``jtag`` on the ``u_fold_a11`` path above, hold
+0.050 ns, electrical, DRC (0 markers, 5,655 s) and LVS pass, and power is
92.92 mW with 1.07% of drop. The parasitics check finds ``_039572_`` partial at
every corner. Its extracted resistor network leaves the pin ``_112544_/A_N``
on a piece of its own, joined to nothing that leads to the driver
``_112129_/Y``, while LVS passes. The same net was open in pnr6. The cause
was not traced further.

Not done
--------

- Setup is not closed on the kit's views, and one net's parasitics are
  partial, so there is no release 1.1. The trials show two rounds at a larger
  margin come within 0.014 ns; they were not run through ``make`` from an
  empty build, and ``--release`` was not run.
- The strict antenna deck was not run on pnr10's GDS.
- The tree skew cost setup on the first route (-1.018 against the no-skew
  run's -0.696 ns), which the ECO repaired. The two were not compared through
  to sign-off, because the no-skew run stopped.
- The 60 MHz crossing still takes 465 delay cells, and ``clk_core`` to
  ``clk_core`` took 158 more than in pnr9. Which of those come from the skew
  was not separated.
