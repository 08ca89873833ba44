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

On trial 5, sign-off's equiv check proves every output, clock, reset and macro
input and 6,889 of 6,896 registers' next states against the patched synthesis.
It leaves 7 undecided: ``u_core.u_result_tx.record_q[0]`` to ``[5]`` and
``[7]``, the record's checksum byte, an XOR of 75 bytes. We checked that this
logic is the same cell for cell and net for net in revision B's final netlist
as in revision A's, and in the patched synthesis as in revision A's, back to
registers (``scripts/revb_cone_check.py``); revision A's equiv check proves
those cones, and passed in the same ``make signoff``. The check's self-test
changes one cell of the first cone in memory and sees it fail.

The item stands in ``signoff/pending`` as a ``tool:`` row.

Dev sign-off of trial 5
-----------------------

``signoff run signoff/georgina-revb.toml`` on the dev build after d99b6e9's
fix (out ``build/signoff/revb-dev2``, seven threads, 2,733 s of it in DRC):
SIGNOFF FAIL, 28 passed; open: equiv and routing (both ``tool:`` rows);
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

Release 1.2 (d99b6e9) runs both designs in one clean ``make signoff``; its record is
``runs/release-1.2.rst``.

Not checked
-----------

- The strict antenna deck (``make antenna-strict``) was not run on revision B's
  GDS; the router's antenna check reports 0 nets over the rule.
- The ECO's buffers moved 2 existing loads (of ``drain_count_q[0]`` and
  ``row_q[1]``) behind a buffer; their paths are timed by sign-off, but no
  separate report lists them.
- Cells that legalization moved far from their relaxed place (4 over 90 um,
  up to 174 um, where that place fell on a macro) were not placed again by
  hand.
