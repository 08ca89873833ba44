Release 1.2
===========

Release 1.2 is commit d99b6e9: revision A as released in 1.1, and revision B
as a layout ECO on revision A's final database. One fresh clone of it with an
empty build folder ran ``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` once,
never stopped, in 2 h 37 min (9,425 s). The commits after it change no stage
input; they hold this record, the README, the integration note and the
wording of the equiv row in ``signoff/pending``.

Verdicts
--------

- Revision A (``signoff/georgina.toml``): SIGNOFF OPEN, 28 passed; open:
  routing (the ``top_layer`` row); not applicable: frozen, rebuilt, levels,
  faults, record. Its ``final.odb`` has the same sha256 as release 1.1's
  (285ed1106c39), and every figure below equals release 1.1's; the record
  check wrote no new figure for it.
- Revision B (``signoff/georgina-revb.toml``): SIGNOFF OPEN, 28 passed; open:
  equiv (7 checksum registers undecided) and routing (the ``top_layer`` row);
  not applicable: rebuilt, levels, faults, record. Frozen (7 of 7) and goals
  (9 of 9) passed. ``--record`` wrote its 17 figures to ``runs/signoff.csv``.
- ``make revb-cone-check``, the last step: its self-test passed, and the check
  failed. The final netlists' cones of the 8 checksum registers are identical
  in revisions A and B, but those of the two syntheses are not
  (``runs/eco-revb.rst``, Equivalence). ``make signoff`` therefore ended with
  an error (exit 2) after both sign-off runs had given their verdicts.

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
     - 0 markers (2,960 s), pass
     - 0 markers (2,895 s), pass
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
   * - IDCODE (bench on the final netlist, gatesim)
     - 0x1475_2001
     - 0x2475_2001

Revision B's ``rtl`` check proved 7,518 of 7,526 registers' next states equal
to the patched RTL; the other 8, the checksum byte, rest on 64 random runs of
20,000 cycles with no difference, which its note marks as not a full proof.

Revision B's ECO on the release build (``revb_eco.rpt``): 65 logic cells and 37
buffers added, 29 antenna diodes, 7 cells removed, 154 nets whose pins changed
and 233 nets near new cells routed again in one route, with no router marker
and no antenna net over the rule.

Not checked
-----------

- The strict antenna deck on either GDS.
- The kit's extra DRC rules (sign-off does not run them at this size).
- A proof of the 7 checksum registers against the patched synthesis.
- ``make hold-cells`` and ``make integration-figures`` ran on revision A only;
  revision B's delay cells are revision A's.
