Release 1.1
===========

Release 1.1 is commit 620d3e8. Both runs below started from a fresh clone of
it with an empty build folder; neither was stopped or restarted, and no stage
input has changed in the commits after it.

Runs
----

- ``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` (synthesis to verdict,
  2 h 04 min): SIGNOFF OPEN, 28 passed, open: routing (the ``tool:`` row of
  ``signoff/pending``); not applicable: frozen, rebuilt, levels, faults,
  record. ``runs/signoff.csv`` is this run's record.
- ``signoff run signoff/georgina.toml -D build=build/georgina --release``
  on that build (``-j 7``): SIGNOFF FAIL, 29 passed, failed: routing. The only
  failed item is ``top_layer``, the same ``tool:`` row: a release run counts
  a pending row as failed, not open. ``record`` passed: every figure matched
  the recorded one.

The own checks of the make run passed on the release build: check-floorplan,
check-scan, check-routed, the shift simulation (six chains of 1,149 to 1,150
flops) and the four-state check (no control output unknown in 640 samples).

Figures
-------

From sign-off (signoff 1.6d, the kit's Liberty 0.1.4 for the standard cells);
pnr9 is the previous best layout, timed by sign-off on the same views.

.. list-table::
   :header-rows: 1

   * -
     - pnr9 (kit's views)
     - release 1.1
   * - setup, slow, ``func`` / ``mbist`` / ``jtag``
     - -0.163 ns
     - +0.080 ns (``u_fold_a11`` ``hit3_s5`` to ``write1_data_q[28]``)
   * - setup, fast, ``func``
     - not read
     - +2.736 ns
   * - setup, ``shift`` / ``capture``, slow
     - not read
     - +4.601 ns / +4.400 ns
   * - hold, fast, every mode
     - +0.018 ns
     - +0.046 ns (``u_fold_b23`` ``addr_s4[5]`` to its SRAM)
   * - hold, slow, every mode
     - not read
     - +0.074 ns
   * - power, workload, typical
     - 92.9 mW
     - 92.93 mW
   * - static drop, VDD / VSS
     - not read
     - 1.07% / 0.84%
   * - DRC, LVS
     - 0 markers, pass
     - 0 markers (863 KLayout rules with density, 2,442 s), pass
   * - standard cells (buffers and ties aside)
     - not read
     - 38,306 (synthesis 38,309 logic cells at LANES = 8)
   * - hold delay cells
     - 1,990
     - 1,523
   * - wire
     - not read
     - 3.390 m
   * - coverage, lines / branches
     - 99.05% / 98.46%
     - 99.05% / 98.46%
   * - mutants, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - bench: samples lost, dump, MBIST cycles
     - 0, 5,974, 6,160
     - 0, 5,974, 6,160

Delay cells by crossing
-----------------------

``make hold-cells`` on the release build (fast, ``func``): ``clk_core`` to
``clk_core`` 911, ``clk_core`` to ``clk_half`` 465, ``clk_half`` to
``clk_core`` 46, ``clk_half`` to ``clk_half`` 17, ``smp_clk`` 13, no timed
path 71 (pnr9: 758, 809, 18, 329, 13, 63). At slow, 3 delay cells lie on paths
with under 0.1 ns of setup slack and none on a failing path.

ECO
---

From the release build's ``eco_round1.rpt``, ``eco_round2.rpt``,
``eco_capacitance.rpt``, ``eco_mend.rpt`` and ``eco_split.rpt``: the first
route read -1.018 ns at slow; round 1 changed 180 instances (13 capacitance
splits, one capture clock push on ``u_post_corr`` lane 0 ``carry_q``) and
routed in 813 s with no marker; round 2 changed 33 instances, routed in 467 s
with no marker, and the capacitance round read +0.080 ns of setup and
+0.046 ns of hold on the flow's extraction, the same as sign-off. The mend
stage had no marker to clear. The split-net stage found ``_039572_`` split
once more and routed it again; sign-off found no partial net.

Not checked
-----------

- The strict antenna deck (``make antenna-strict``) was not run on this
  build.
- The kit's extra DRC rules: sign-off does not run them on a release of over
  10,000 cells.
- The routing ``top_layer`` item stays open for the reason in
  ``signoff/pending``; ``make check-routed`` passed in its place.
