Revision B layout ECO
=====================

Revision B changes two things in release 1.1 (the interface specification,
Status pins and Test access port): a channel's dump that begins with a clamp in
its record also sets the error flag, and IDCODE reads 0x2475_2001. The RTL,
model and bench changes are ``eco/revb.patch``, which ``make revb-source``
applies to a copy of the sources in ``build/revb/src``. The layout is an ECO on
release 1.1's final database, ``flow/revb_eco.tcl``, which ``make signoff``
runs after revision A's layout, beside revision A's sign-off.

.. contents::
   :local:

How the change is made
----------------------

``eco/revb_cones.py`` reads the patched copy's synthesis (the netlist that
sign-off's equivalence check compares with, ``files.synth``) and the targets in
``eco/revb.eco``:

- ``replace`` the data cones of ``u_core.u_jtag_tap.dr_shift_q[28]`` and
  ``[29]``, which capture the IDCODE version bits;
- ``or`` the cone of ``u_core.dump_overflow`` into the error flag's data input
  (``u_core.error_flag``), the new set source that wins over STATUS_CLEAR as the
  others do. The patch keeps ``dump_overflow`` as a net through synthesis so
  that the cone can be cut there.

Each cone is walked back to registers, macros and pads, which the layout holds
under the same names. On the patched synthesis of this checkout it gives 64
cells, 45 cut points and no constants.

``flow/revb_eco.tcl`` then works on release 1.1's ``final.odb``:

1. removes the fill cells;
2. adds the 64 cone cells under ``revb_*`` names and an OR2 for the error flag,
   moves the two IDCODE data pins to their new cones, and removes what then
   drives nothing: 7 cells of revision A's IDCODE cones;
3. places each new cell where its nets pull it, towards the driver of each
   input and the loads of its output, relaxed 200 times from the targets'
   place, and legalizes the new cells with every other cell locked;
4. puts an ``sg13g2_buf_4`` beside a net's driver where a new load lies more
   than 150 um away (``REVB_REACH_UM``) or where the new loads would take an
   existing driver over the Liberty fanout limit of 8 (``REVB_MAX_FANOUT``);
   the buffer takes the net's new loads, and the nearest existing loads where
   the driver would still be over the limit;
5. places an antenna diode beside each new cell input that is farther than
   150 um from its driver, and legalizes buffers and diodes with every other
   cell locked;
6. destroys the wires of the nets whose pins changed and of the nets with a
   Metal2 wire or via within 0.5 um of a new cell, and routes them with the
   router's routes limited to 12 iterations; the antenna rounds and marker
   passes of the ECO rounds stay in the stage but were not needed.

The finish stage fills the rows again, and the GDS, views and own checks follow
as for revision A. The shift and four-state simulations run on revision B's
final netlist with revision A's chain list, since no register was added.

Trials on the dev build
-----------------------

All on this session's dev build of the release 1.1 commit (620d3e8's stage
inputs), whose ``final.odb`` has the same sha256 as release 1.1's
(285ed1106c39), at seven threads.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Trial
     - Change
     - Result
   * - 1
     - every new cell at the mean place of its loads (the earlier session's
       trial)
     - the cone's 64 cells stacked beside the error flag, moved up to 31 um in
       legalization; 5 router markers that passes clearing nets within 2, 4
       and 6 um left unchanged
   * - 2
     - cells pulled by drivers and loads
     - first route clean (0 markers); its antenna round (3 nets over the rule,
       4 diodes) then left 2 Metal2 shorts from the 3rd to the 16th iteration,
       and the 17th turned them into 11 markers among wires the change had not
       touched; three clearing passes kept 11; stopped
   * - 3
     - 29 diodes placed before the route; routes of 12 iterations
     - one route, 0 markers, 0 antenna nets; but the error flag's path from
       ``u_fold_b23``'s overflow flag ran through 936 um of wire behind
       single-strength gates: setup -0.86 ns at slow (flow extraction, flow SDC)
   * - 4
     - buffers beside the drivers of far loads (29)
     - 0 markers; error flag path +2.36 ns slow, +0.47 ns hold fast; sign-off
       (dev run) failed electrical: 8 register outputs over the fanout limit
       (``u_core.u_post_corr.component_q[0]`` 5 to 12 loads)
   * - 5
     - the fanout rule (37 buffers: 29 far, 8 over the limit)
     - 0 markers, 0 antenna nets in one route; sign-off ``--only``
       frozen, electrical, slack, corners, parasitics, equiv: electrical 46 of
       46, slack 99 of 99, frozen 7 of 7, equiv open (below)

Trial 4's dev sign-off also failed gatesim on ``files.synth``: IDCODE read
0x1475_2001. The ``make scan-shift`` call in ``revb-layout`` had rebuilt the
front end in the ECO's folder from revision A's RTL and overwritten the patched
synthesis. ``revb-layout`` now calls the simulation scripts directly
(d99b6e9); the layout's own gate simulation had passed, IDCODE tests included.

Equivalence
-----------

Sign-off's equiv check proves every output, clock, reset and macro input and
6,889 of 6,896 registers' next states of revision B's final netlist against
the patched synthesis. It leaves 7 undecided: ``u_core.u_result_tx.record_q[0]``
to ``[5]`` and ``[7]``, the record's checksum byte, each an XOR of 75 bytes.

``scripts/revb_cone_check.py`` (``make revb-cone-check``, last step of
``make signoff``) compares those registers' cones cell for cell and net for
net. In release 1.2 the final netlists of revisions A and B have the same
cones, so the layout keeps revision A's checksum logic, which revision A's
equiv check proves against revision A's synthesis. But the check fails on the
second pair: the patched synthesis builds the XOR trees differently (for
``record_q[0]``, 230 cells of revision A's synthesis and 228 of the patched
one's do not match by name, master and pins). Our dev runs had passed it by
mistake: ``build/revb/georgina/synth.v`` then held revision A's synthesis,
which the ``make scan-shift`` call had written there (fixed in d99b6e9), and
our first reading of the cones was taken from that file too. The check fails
and stays in ``make signoff``, which therefore ends with an error.

What is known for those 7 registers: the layout's logic is revision A's, proved
equal to revision A's synthesis; sign-off's ``rtl`` check compared them with
the patched RTL in 64 random runs of 20,000 cycles and found no difference,
which its note marks as not a full proof.

Proof on decision diagrams
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each checksum bit's cone is a tree of 71 XOR and XNOR cells (59 XNOR and 12 XOR
for ``record_q[0]`` in both syntheses) behind a small select. The patched
synthesis groups the tree's inputs differently, so the two trees share no
internal point that a proof could use, and sign-off's check leaves them
undecided. A parity function has a decision diagram of linear
size in any variable order, so ``scripts/cone_equiv.py`` (``make
revb-cone-equiv``) proves the next states of all 8 checksum registers on
decision diagrams: it walks each cone in both netlists back to register, macro
and pad outputs, matches those cut points by instance and pin name, writes both
cones over the shared points with the cells' Liberty functions, builds their
miter in Yosys and has ABC collapse it (``collapse``) and show that no input
sets it (``sat``).

On release 1.2's netlists, revision B's final netlist against the patched
synthesis (``files.synth``): equal, 8 registers, 561 cut points (one of them,
``u_core.delay_phase[3]``, read only by the patched synthesis's cones, as a
free input), 610 cells against 1,727 (the synthesis's ABC buffers), 0.1 s. The
same run on revision A's final netlist against revision A's synthesis: equal,
560 cut points. Runs that must fail did: the self-test (``--selftest``, one
cone inverted) and revision A's synthesis against revision B's final netlist
for the IDCODE bit ``dr_shift_q[28]`` and the error flag, whose functions
changed. A cell without a Liberty function stops the run.

The proof stands in for the 7 undecided points, and the equiv row in
``signoff/pending`` now carries a ``tool:`` prefix: the functions are equal,
and sign-off's check leaves them undecided. ``make revb-cone-check`` still
fails on the synthesis pair and stays in ``make signoff`` as a listed miss.
``make ci`` runs the proof's self-test on revision A's synthesis against itself.
Release 1.3 (ecc1b08, ``runs/release-1.3.rst``) ran the proof inside ``make
signoff`` on the same netlists again: self-test and proof passed with the same
figures.

Dev sign-off of trial 5
-----------------------

``signoff run signoff/georgina-revb.toml`` on the dev build after d99b6e9's
fix (out ``build/signoff/revb-dev2``, seven threads, 2,733 s of it in DRC):
SIGNOFF FAIL, 28 passed; open: equiv and routing (rows of
``signoff/pending``);
failed: record only, since ``runs/signoff.csv`` had no row for
``georgina-revb`` before a run with ``--record``. Revision A's figures are from
its dev sign-off on the same build (same ``final.odb`` as release 1.1).

.. list-table:: Revision A and revision B, dev build
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Revision A
     - Revision B
   * - Setup slack, func, slow
     - +0.080 ns
     - +0.070 ns
   * - Setup slack, func, fast
     - +2.736 ns
     - +2.750 ns
   * - Hold slack, func, fast
     - +0.046 ns
     - +0.046 ns
   * - Hold slack, func, slow
     - +0.074 ns
     - +0.075 ns
   * - Setup slack, shift and capture, slow
     - +2.062 ns
     - +2.019 ns
   * - Power on the workload
     - 92.93 mW
     - 92.94 mW
   * - Drop (VDD)
     - 1.07%
     - 1.07%
   * - DRC markers, router markers
     - 0, 0
     - 0, 0
   * - LVS
     - pass
     - pass
   * - Signal wire
     - 3.390 m
     - 3.405 m
   * - Cells added, removed, resized, moved
     - 
     - 102, 7, 0, 0 (goals 102, 7, 0, 0)
   * - Nets rerouted
     - 
     - 344 (goal at most 387)
   * - Bench: dump cycles, MBIST cycles, samples lost
     - 5,974, 6,160, 0
     - 5,974, 6,160, 0
   * - Coverage, lines and branches
     - 99.05%, 98.46%
     - 99.05%, 98.46%

The worst setup path at slow starts where revision A's does
(``u_core.u_fold_a11.hit3_s5``) and is 10 ps worse; we did not trace which of
the rerouted nets changed it. The error flag's new path is not among the worst; in trial 4's flow timing
it had +2.36 ns at slow and +0.47 ns of hold at fast.

Release 1.2 (d99b6e9) ran both designs in one clean ``make signoff`` with the
same figures for revision B as this dev sign-off, which it wrote to
``runs/signoff.csv`` (``--record``);
its record is ``runs/release-1.2.rst``.

Not checked
-----------

- The strict antenna deck (``make antenna-strict``) was not run on revision B's
  GDS; the router's antenna check reports 0 nets over the rule.
- The ECO's buffers moved 2 existing loads (of ``drain_count_q[0]`` and
  ``row_q[1]``) behind a buffer; their paths are timed by sign-off, but no
  separate report lists them.
- The 7 checksum registers have no proof against the patched synthesis
  (Equivalence, above).
- Cells that legalization moved far from their relaxed place (4 over 90 um,
  up to 174 um, where that place fell on a macro) were not placed again by
  hand.
