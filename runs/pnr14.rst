pnr14 and pnr15: the gated design through routing
==================================================

pnr14 is ``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` in a fresh clone of
bf805d9 with an empty build folder, meant as a release 2.0 candidate. It
stopped after 44 minutes in the first ECO round:

.. code-block:: text

   0* | ... |   -5.736 |     -684.7 |    -1174.2 |    950 | u_core.u_fold_b7.write1_data_q\[22\]$_SDFF_PP1_/D
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 682 GRT-0703

The router's error came in the incremental global route inside
``repair_timing``, which had 950 endpoints to mend. The cause to fix is the
timing that it was handed, not the error.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at slow (WNS, TNS, ns)
     - Hold at fast (WNS, TNS, ns)
     - Hold delay cells
   * - tree, before the one-corner hold sessions
     - -1.403, -65.0
     - -1.154, -587.6
     - 0
   * - tree, after them
     - -1.338, -67.3 (``cts_slow.rpt``)
     - -0.459 left in ``func``
     - 3,379 (2,148 in ``func``, 1,195 in shift, 36 others)
   * - global route
     - -4.412, -903.2
     - -4.031, -509.3 (both corners loaded)
     -
   * - routed, ECO round 1 input
     - -6.632, -1,466.5
     - -0.913, -106.6
     -

Cells: 37,978 logic cells at synthesis, utilization 0.526 at the floorplan,
the 420 spares placed and stitched around. The SRAM clock leads at the ECO's
start ran from -0.878 ns (``u_fold_b11``, clocked after its registers) to
1.167 ns, against 0.5 ns wanted.

Causes
------

- The tree left the gated registers at up to 1.3 ns of skew against the free
  ones at fast, though balanced at slow, because 49 of 88 gates stayed on the
  macro tree with chains of delay cells ahead of them (``runs/pnr11.rst``). The
  fast hold sessions then put 3,379 delay cells on the design, more than
  twice release 1.3's 1,523, and setup fell from -1.4 ns to -6.6 ns once
  routed.
- The global route stage and the ECO rounds time hold with both corners
  loaded, where the gated clocks take slow delays at fast. Their hold repair
  sees the same false misses as the tree stage did before bf805d9.
- The fold loop's worst path, from the captured word through the saturating
  add to ``write1_data_q``, reads -0.98 ns at slow before any repair even with
  the gates on the register tree, against +0.08 ns of final slack in release
  1.3.

pnr15
-----

pnr15 is de7cb8e (gates within 900 um of a register-tree net) from an empty
build at four threads to the tree, then ``make signoff`` at seven threads on
the same build. 95 of 96 gates moved to the register tree and 57 balance cells
went in. The tree stage read -1.031 ns of setup at slow before the hold
sessions and -1.338 ns after them, and the hold sessions took 2,030 delay
cells (1,228 in ``func`` and 779 in shift at fast), with -0.460 ns left in
``func`` at fast after its session.

Not run or not reached
----------------------

No sign-off, power, drop, DRC, LVS, own routed check, clock report or delay
cell report by gate exists for either run. ``scripts/hold_cells.tcl`` stopped
with signal 11 on pnr14's routed database and its SPEF, and was not followed
up.
