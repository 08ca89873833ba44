pnr7: an incremental ECO, hold in every mode, and SRAM clock leads on the route
================================================================================

pnr7 is the third closure run. Its stages up to the first route have the same
inputs as pnr6's (``runs/pnr6.rst``), and they gave the same figures: the
first route's report (``route.rpt``) matches pnr6's line for line but for the
run times. What changed is the ECO stage, which no longer routes the whole
design again.

Why the ECO routed everything again
-----------------------------------

Since pnr3 the ECO cleared every signal wire after its repair and routed the
design again from a fresh global route, because an incremental detailed route
had stopped with ``[ERROR DRT-1010] Unsupported non-orthogonal wire`` at SRAM
and pad pins, and without those nets had not converged (``runs/pnr3.rst``).
In pnr6 that second route made the setup, electrical, antenna and parasitics
misses: the first route read -0.504 ns of setup, and after the second it read
-2.163 ns.

Trials on pnr6's routed database (``route.odb``), each in a build folder of
its own under ``georgina-exp``:

.. list-table::
   :header-rows: 1

   * - Trial
     - What it did
     - Router markers after the first pass
   * - eco1
     - extraction, repair, legalization with unchanged cells locked, the
       changed nets' wires and the SRAM and pad nets' wires destroyed, then an
       incremental global and detailed route
     - 410,327 (Metal2 min area 123,737, Metal3 shorts 152,793); stopped
   * - eco1, guides cleared
     - as eco1, with the guides of every net that keeps its wires cleared
     - 411,538, the same profile; stopped
   * - drt/t
     - one net's wire destroyed, no extraction, no repair
     - 2
   * - drt/t1
     - the wires of the 3,758 nets at SRAM and pad pins destroyed
     - 1,875
   * - drt/t2
     - as drt/t, after ``extract_parasitics`` in the same session
     - stopped with DRT-1010 on ``out_data_c2p[7]``
   * - drt/t3
     - as drt/t, after an incremental global route and a locked legalization
     - 2

The extraction is the cause: it reorders every net's wire in the database, and
the router cannot read the result back. The SRAM and pad nets route again
without trouble, so the pin pitch that runs/pnr4.rst blamed is not what stopped
the incremental route.

The ECO stage now
-----------------

``make eco`` runs two rounds, each in a session of its own, on parasitics
extracted in a session of their own (``flow/extract.tcl``). A round
(``flow/eco.tcl``):

#. reads the parasitics into six scenes: the flow's functional constraints
   and the shift and capture modes, each at slow and at fast, with each SDC
   in a mode of its own, so that every generated clock takes its own corner's
   latency and the scan hops get their hold checks;
#. in the first round only, retunes each SRAM's clock delay chain on the
   routed wires (below);
#. repairs slew and capacitance, setup and then hold in every scene;
#. legalizes with every unchanged cell locked;
#. sizes each buffer that ``repair_design`` added for its net's
   half-perimeter (0.2 fF/um and 3 fF a pin), up only: those buffers see no
   wire on their new nets (EST-0027) and came out as ``sg13g2_buf_1``, and in
   trial eco2 two of them drove 204 and 220 fF after the route and made the
   worst path, -1.21 ns from ``u_fold_b11``'s ``sample_s5[7]`` to
   ``u_fold_b23``'s fold loop;
#. destroys the wires of every net whose pins changed or that reaches a new or
   resized cell, and of every net with Metal2 or a via within 0.5 um of such
   a cell, whose kept wires would block its pins;
#. routes those nets from an incremental global route, with the guides of the
   kept nets cleared, so that the router takes their wires as they are; where
   the route ends with markers, the nets that they name lose their wires and
   are routed again, up to three times; antennas are repaired the same way;
#. writes the guides before it clears them and reads them back afterwards, so
   that the next round can route any net.

A trial (eco2) that left out the nets over the changed cells stalled at 157
markers, most of them Metal2 shorts where kept wires crossed the new cells'
pins.

SRAM clock leads
----------------

The tree stage sets each SRAM's clock ``SRAM_CLOCK_EARLY`` (0.5 ns) ahead of
the mean register arrival on estimated wires. Routed, the register tree comes
out earlier while the SRAM chains, which are mostly cells, keep their delay:
pnr6's check read leads from 0.04 to 0.71 ns against 0.5 +-0.25 ns. The ECO's
first round now measures each lead in the flow's slow scene on the first
route's extraction and moves one chain cell at a time along
``sg13g2_buf_4``, ``dlygate4sd1``, ``dlygate4sd2`` and ``dlygate4sd3``, while
each step brings the lead closer to 0.5 ns.

pnr7's ECO
----------

From ``eco_round1.rpt``, ``eco_round2.rpt`` and ``eco.rpt`` of pnr7, in the
six scenes (worst of each side over them; setup at slow, hold at fast):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
     - Slew and capacitance misses
   * - first route, after the SRAM chains were retuned
     - -0.941 / -111.4
     - -0.120 (slow, shift and capture)
     - 20
   * - round 1 repair, before its route
     - +0.002
     - +0.051
     - 
   * - round 1 routed (0 markers, 0 antenna nets after 3 antenna rounds)
     - -0.863 / -41.0
     - -0.054
     - 15
   * - round 2 repair, before its route
     - +0.000
     - +0.050
     - 

Round 1 added 72 buffers for fanout and capacitance (61 of them then sized
up), resized 102 cells and swapped pins on 111 for setup, and added 72 hold
cells: 251 changed cells, whose 773 nets and the 721 nets over them were
routed again, in 23 minutes with the antenna rounds. Its route ended with no
marker. Round 2 changed 68 cells and routed 497 nets again; its route stalled
at 4 to 12 markers in one spot of the ``post_corr`` lanes (x 1,470 to
1,503 um, y 1,817 to 1,840 um: Metal2 shorts between ``_035395_`` and lane 2's
``carry_q``, and spacing markers on ``net22950`` and ``net22751``). Two passes
over the 10 nets that the markers named left the same 10 markers, and the run
was stopped in the third. A router short can be an LVS miss as well as a DRC
one (the mend stage's 9 markers below turned out clean in both), so the ECO
keeps the first round's database by default and the second round runs
only with ``ECO_ROUNDS=2``. The build then went on from the first round's
database: ``make`` copied it to ``eco.odb``, with no stage before it built
again.

The six scenes read worse than the one-corner timing of the same database:
``eco_slow.rpt`` (the flow's SDC alone at slow) reads -0.329 ns setup, TNS
-6.39 ns, at ``u_fold_a11``'s ``write1_data_q[28]`` (from ``hit3_s5``
through the fold loop), where the slow scene reads -0.863 ns on the same
endpoint. Reported from the same final database, the scene's data arrives at
12.941 ns against 12.351 ns in the one-corner session, with the launch clock
within 0.08 ns and the same reconvergence credit (0.34 ns): the scenes' data
delays, not the clocks, are longer. The cause is not found yet; the repair
works to the worse figure.

Nets left open, and the mend stage
----------------------------------

With the first round's database copied to ``eco.odb``, the build went on to
fill, GDS and views, and ``make check-routed`` failed: ``FAIL 20 scan nets
have no routed wire``. The first round had left 155 nets with guides and no
wire. Its antenna rounds legalize the diodes that ``repair_antennas`` adds,
which moves neighbouring cells; the round then destroys the wires of every net
on a moved cell, but the incremental global route gives guides only to nets
whose pins changed, and the router passes over a net without guides. The
round's router and antenna counts (0 and 0) could not show this. A partial
sign-off run on that database (``signoff run --only
slack,electrical,antenna,parasitics``, build folder ``signoff/pre-pnr7``) read:

- slack: setup -0.265 ns in func, mbist and jtag at slow, 30 endpoints, from
  ``u_fold_a11.hit3_s5`` to ``u_fold_a11.write1_data_q[0]``; hold -0.0295 ns at
  fast in every mode, 3 endpoints (``u_fold_a7.write3_data_q[7]`` to
  ``write2_data_q[8]/SCD``);
- electrical: 6 capacitance misses at slow (``place23584/X`` 387.3 fF against
  300 fF), one at typical and fast, and 1.424 ns of slew on
  ``pad_test_mode/p2c`` against 1.2 ns;
- antenna: passed (it failed only on pnr6's pending row);
- parasitics: failed on the 155 open nets only; pnr6's split net is gone.

These figures count the open nets as ideal wires. A last ECO session
(``flow/eco_mend.tcl``) now routes every open net from the round's guide file,
keeps every routed net's wires, and fails if a net stays open. Its first
route stalled at 10 markers; rerouting only the nets that markers name had
not cleared them in round 2, so the stage now reroutes every net within 2,
then 4, then 6 um of a remaining marker.

In pnr7 the mend stage (``eco_mend.rpt``) routed the 155 open nets and left
none open, with one antenna net and 9 router markers. Its first route stalled
at 10 markers, and the three passes that rerouted 51, 111 and 146 nets within
2, 4 and 6 um of them each ended at the same 9: Metal2 shorts at single cell
pins, for example between ``net22949`` at pin B of ``_101611_``
(``sg13g2_nand2b_1`` at 1,524.4 um, 1,815.6 um) and ``net22219``, with both
nets rerouted in every pass. What holds them is not found yet. The stage has
no antenna round, so the antenna net stays.

pnr7's sign-off run on the mend stage's database found no DRC marker and
matched every net in LVS (``runs/pnr7-signoff.rst``).
