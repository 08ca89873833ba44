Release 1.3
===========

Release 1.3 is commit ecc1b08: release 1.2's two layouts, and an own proof of
revision B's record checksum registers in ``make signoff``
(``scripts/cone_equiv.py``, ``make revb-cone-equiv``). One fresh clone of it
with an empty build folder ran ``make signoff THREADS=7 SIGNOFF_FLAGS=--record``
once, never stopped, in 2 h 42 min (9,740 s). The commits after it change no
stage input; they hold this record, the README, the integration note and
the list of releases in the routing row of ``signoff/pending``.

Verdicts
--------

- Revision A (``signoff/georgina.toml``): SIGNOFF OPEN, 28 passed; open:
  routing (the ``top_layer`` tool row); not applicable: frozen, rebuilt,
  levels, faults, record. Its ``final.odb`` has the same sha256 as releases
  1.1 and 1.2 (285ed1106c39), and every figure below equals theirs; the
  record check wrote no new figure.
- Revision B (``signoff/georgina-revb.toml``): SIGNOFF OPEN, 28 passed; open:
  equiv (7 checksum registers undecided, now a tool row) and routing (the
  ``top_layer`` tool row); not applicable: rebuilt, levels, faults, record.
  Frozen (7 of 7) and goals (9 of 9) passed. Its ``final.odb`` has the same sha256 as
  release 1.2's (16b7e7798fad), and its figures equal release 1.2's; the
  record check wrote no new figure.
- ``make revb-cone-equiv``: its self-test passed (the proof failed with one
  cone inverted), and the proof passed: the next states of the 8 checksum
  registers in revision B's final netlist equal those of the patched
  synthesis (``files.synth``), over 561 cut points, 610 cells against 1,727,
  in 0.1 s.
- ``make revb-cone-check``, the last step: its self-test passed, and the check
  failed on the synthesis pair, as in release 1.2 (230 cells of revision A's
  synthesis and 228 of the patched one's do not match for ``record_q[0]``).
  It stays in as a listed miss, and ``make signoff`` ended with an error
  (exit 2) after every other step had passed.

No ``--release`` run was made on this build.

Own checks on the release build: for both revisions, check-routed, the shift
simulation (six chains of 1,149 to 1,150 flops) and the four-state simulation
(no control output unknown in 640 samples) passed; for revision A also
check-floorplan and check-scan.

Figures
-------

From the two sign-off runs (signoff 1.6d, the kit's Liberty 0.1.4).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * -
     - Revision A
     - Revision B
   * - setup, slow, ``func`` / ``mbist`` / ``jtag``
     - +0.080 ns
     - +0.070 ns
   * - setup, fast, ``func``
     - +2.736 ns
     - +2.750 ns
   * - setup, ``shift`` / ``capture``, slow
     - +2.062 ns
     - +2.019 ns
   * - hold, fast, worst mode
     - +0.046 ns
     - +0.046 ns
   * - hold, slow, ``func``
     - +0.074 ns
     - +0.075 ns
   * - power, workload
     - 92.93 mW
     - 92.94 mW
   * - static drop, VDD
     - 1.07%
     - 1.07%
   * - DRC, LVS
     - 0 markers (2,655 s), pass
     - 0 markers (2,669 s), pass
   * - router markers
     - 0
     - 0
   * - wire
     - 3.390 m
     - 3.405 m
   * - cells added, removed, resized, moved
     -
     - 102, 7, 0, 0 (goals at most 102, 7, 0, 0)
   * - nets rerouted
     -
     - 344 (goal at most 387)
   * - bench: samples lost, dump, MBIST cycles
     - 0, 5,974, 6,160
     - 0, 5,974, 6,160
   * - coverage, lines / branches
     - 99.05% / 98.46%
     - 99.05% / 98.46%
   * - mutants, all / control
     - 86.7% / 90.0%
     - 90.0% / 90.0%

The two mutant figures come from each configuration's own draw on its own
RTL, revision B's on the patched copy.

Not checked
-----------

- The strict antenna deck ran on release 1.2's GDS files of both revisions
  (``runs/antenna.rst``: passed, 18 markers, worst ratio 209.0), not on this
  build's. The final databases are the same; the GDS files were not compared.
- The kit's extra DRC rules (sign-off does not run them at this size).
- The proof on decision diagrams covers the 8 checksum registers only; the
  other registers rest on sign-off's equiv check, which proved them.
- ``make hold-cells`` and ``make integration-figures`` ran on revision A only;
  revision B's delay cells are revision A's.
