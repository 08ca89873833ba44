pnr8: what the ECO's repair could not see
==========================================

pnr8 is the fourth closure run. Its stages up to the first route were built
by ``make route THREADS=8`` on a clean checkout of 2352364, whose stage
inputs are those of pnr7; the ECO's six scenes read the same first route as
pnr7's did (setup -0.941 ns, TNS -111.39 ns in the flow's slow scene, as
``runs/pnr7.rst`` gives). The ECO stage changed four times, each change from
a probe of that route or from a trial of the ECO on it. Every probe and trial
ran in a build folder of its own under ``georgina-exp``.

Probes of the first route
-------------------------

Each probe loads the route and its extraction as the ECO does (six scenes,
``flow/eco.tcl``), or one corner as ``flow/corner_check.tcl`` does. The probes
were sessions of their own, not kept in the repository; what they read is
given here.

Parasitics of a changed net
    ``insert_buffer`` on the ``test_mode`` pad's net (0.438 pF of extracted
    wire) left the buffer's net with 0 fF of wire: a net that the repair
    changes loses its extraction and, with no estimate source set, gets no
    wire at all. So every net that the ECO's repair touched was timed as an
    ideal wire, which is how pnr7's round reached +0.002 ns before its route
    and lost 0.86 ns in it. With ``est::set_parasitics_src placement`` set
    after the extraction is read, the same buffer's net read 0.460 pF, and an
    unchanged net (``rst_n_p2c``, 0.175 pF) kept its extraction.

Fanout
    ``report_check_types -max_fanout`` lists 42 drivers over Liberty's
    fanout of 8; counted without the antenna diodes that the route stage puts
    beside the SRAMs' pins and the gates they drive, none is over 8.
    Sign-off counts diodes as capacitance and not as fanout, but
    ``repair_design`` split those nets, which is where pnr7's ``net27887``
    (about 1.1 x 1.1 mm, antenna ratio 648.5) came from.

The ``test_mode`` pad
    ``pad_test_mode/p2c`` drives 15 loads, 8 of them diodes, over 0.438 pF
    of wire: 1.318 ns of slew at slow against the pad view's 1.2 ns. The
    placement stage's ``buffer_ports`` passes over an input under case
    analysis, and the estimates give a pad's net no wire.

Scenes against one corner
    The same recovery path (``u_rst_sync_core.stage2_q`` to
    ``u_fold_b11.u_collar.read_word_q[8]``) arrives at 9.071 ns in the flow's
    slow scene and at 8.799 ns in a one-corner session of the same database
    and parasitics file. Every stage's load reads 3 to 4 fF (5 to 8%) more in
    the scene, and the delays follow. The cause is not found; the scenes are
    the more pessimistic, so the ECO's repair keeps that margin.

The ECO stage now
-----------------

Against pnr7's (``runs/pnr7.rst``), a round:

#. sets placement estimates for the nets that it changes (above);
#. in the first round, puts a ``sg13g2_buf_8`` at the p2c pin of each input
   pad with over 0.9 ns of slew in the flow's slow scene (``test_mode``);
#. takes the diodes off every net that is over 8 loads only with them, for
   ``repair_design``, and puts each back afterwards on the net of the load
   closest to it, the gate that it guards (234 diodes in pnr8, 230 in pnr8b);
#. splits each net still over its capacitance limit in the flow's slow
   scene after ``repair_design`` with a ``sg13g2_buf_4`` for its far loads
   (19af2d3, below);
#. removes every chain of four or more new rebuffer cells, each driving only
   the next, after the setup repair, and repairs again by sizing and pin
   swaps alone (512428f, below);
#. repairs antennas with every other cell locked, so that only the new
   diodes move and only their nets are routed again. pnr7's rounds let the
   legalization move neighbours, whose nets lost their wires and got no
   guides, and 155 nets were left open. The guides of every net are read
   back before each antenna round's incremental global route and written
   again after it.

The mend stage stays as the last guard, with the same antenna rounds; it
fails if a net stays open. Shared procedures are in ``flow/eco_common.tcl``.

Trial eco8a: the ECO at 92f9485
-------------------------------

The first three changes and the locked antenna rounds, run by ``make
signoff`` in pnr8's checkout and stopped in the GDS step when its report
showed the setup below; the build was then copied (``georgina-exp/pnr8a``)
and taken to the GDS and views there. From ``eco_round1.rpt``:

- 7 SRAM chain swaps; the ``test_mode`` pad buffered (1.318 ns);
- ``repair_design``: 11 capacitance and 2 slew misses found, 5 buffers and
  one resize; setup repair from -0.941 to -0.114 ns in the scenes with 125
  buffers, 67 resizes and 61 pin swaps; hold repair with 55 cells, to
  +0.051 ns;
- 279 changed cells, 652 nets cleared and 646 over them; the route ended
  with no marker; one antenna round gave 6 nets 20 diodes and routed those 6
  nets again, and no net was left open. The mend stage found nothing to do.

After the ECO the flow's slow scene read -1.672 ns and the one-corner report
-1.415 ns, all at ``u_core.rec_data[483]``: the setup repair had strung 60
``sg13g2_buf_1`` rebuffer cells in series on that one path
(``rebuffer27929`` to ``rebuffer27871``), 6.1 ns of delay once routed, while
every other endpoint was within 0.03 ns.

A sign-off run of placement, antenna, routing, parasitics, electrical, slack
and clocks on that build (``signoff run --only`` with its own ``--out``, four
threads) read:

- antenna: passes (it failed only on pnr7's pending row);
- parasitics and clocks: pass;
- slack: setup -1.534 ns (the chain), 3 endpoints, in func, mbist and jtag at
  slow; hold passes, +0.055 ns;
- electrical: the ``test_mode`` pad's slew is gone; capacitance over 300 fF
  on ``place23584/X`` (393.1 fF) and ``u_fold_b11.sample_s5[8]/Q``
  (357.9 fF) and on 7 more pins at slow, and 2.522 ns of slew at
  ``place23583/A`` against 2.507 ns;
- routing: the ``top_layer`` tool row alone.

On that database ``repair_design`` in the scenes found the 11 capacitance
misses again and counted all 11 nets as repaired with no buffer and no resize.
``place23584`` (``sg13g2_buf_1``) drives two loads 0.34 and 1.03 mm away,
routed round the macros: the Steiner estimate that ``repair_design`` judges
by reads far less wire than the route has. With ``-max_wire_length 400`` it
had inserted 1,772 buffers on 1,094 nets, with 3,266 nets still to go, when
the probe was stopped, so that is no cure. The ECO now splits such nets
itself (19af2d3): on the same database ``place23584``'s net split into 0.18
and 0.12 pF, and ``sample_s5[8]``'s far loads took 0.08 pF behind their
buffer, by estimate.

pnr8: the ECO at 512428f
------------------------

The rebuffer chains are removed. The ECO ran again from the first route in
pnr8's checkout, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` went
on to the sign-off run.

From ``eco_round1.rpt``: as in eco8a up to the setup repair (-0.114 ns in
the scenes), then the 60 rebuffer cells came out, which left -0.142 ns, and
the repair by sizing and pin swaps reached +0.001 ns; hold repair added 55
cells. 220 changed cells, 591 nets cleared and 585 over them; the route ended
with no marker; two antenna rounds (6 nets and 18 diodes, then 1 and 1) left
no antenna net and no net open, and the mend stage found nothing to do.

After the ECO the flow's slow scene read -0.240 ns and the one-corner reports
+0.121 ns of setup at slow and +0.002 ns of hold at fast.

Its sign-off run (``make``'s own, eight threads, pending rows of pnr7 in that
checkout) gave:

- slack: every item passes, in all five modes at every corner; the pending
  row that pnr7 left failed as empty;
- antenna: passes, and its pending row failed likewise;
- electrical: 9 capacitance misses at slow, ``place23584/X`` 393.1 fF,
  ``u_fold_b11.sample_s5[8]/Q`` 360.0, ``place22032/X`` 330.7,
  ``place23553/X`` 326.6, ``place24144/X`` 326.2, ``place23536/X`` 319.0,
  ``place24369/X`` 317.5, ``u_fold_a7.shift_out/Q`` 309.3 and
  ``u_cfg_decoder.wr_data[12]/Q`` 304.5 fF, and 2.522 ns of slew at
  ``place23583/A`` behind the first;
- routing: the ``top_layer`` tool row alone;
- DRC (5,326 s beside pnr8b's run), LVS, parasitics, clocks and every other
  check pass: setup +0.150 ns, hold +0.053 ns, power 91.92 mW. Its verdict
  was SIGNOFF FAIL, from the two empty pending rows alone.

The capacitance misses read 10 to 12% above the flow's extraction of the same
nets (``place23584/X`` 0.35 pF there): sign-off's corners note says that the
kit's extraction rules are nominal only, and that it takes max and min RC as
their capacitance times 1.12 and 0.88.

pnr8b: the ECO at 19af2d3
-------------------------

The split runs once on the extracted wires, before the diodes come off, and
again after ``repair_design``. The ECO ran from the first route in a checkout
of its own, beside pnr8 (``runs/pnr8b-signoff.rst``).

From ``eco_round1.rpt``: 6 nets split on the extracted wires
(``place23584/X`` 0.35 pF, ``place24383/X`` 0.35, ``u_fold_b11.sample_s5[8]/Q``
0.34, ``place23602/X`` 0.33, ``fanout25857/X`` 0.33 and ``place22032/X``
0.30), none after ``repair_design``; 230 diodes off and back on; the same
setup repair as pnr8, 60 rebuffer cells removed, +0.001 ns; 55 hold cells.
222 changed cells, 593 nets cleared and 577 over them; the route ended with no
marker, one antenna round gave 10 nets 29 diodes, and no net was left open.
The ECO took 34 minutes at seven threads.

After the ECO the flow's slow scene read -0.253 ns and the one-corner reports
+0.109 ns of setup at slow and +0.014 ns of hold at fast. Sign-off
(``runs/pnr8b-signoff.rst``) left 6 capacitance misses at slow:
``place24144/X`` 325.9 fF, ``place23536/X`` 319.0, ``place24369/X`` 317.6,
``u_fold_a7.shift_out/Q`` 309.5, ``place23553/X`` 306.6 and
``u_cfg_decoder.wr_data[12]/Q`` 301.2 fF. The flow's own extraction of
pnr8b's ECO, which the split judges, reads the same six nets at 269 to
293 fF (a one-corner session at slow); at 1.12 times it they are over. None is over at typical or fast, and no slew is over.

Not done
--------

- The flow extracts at the rules' nominal capacitance, and sign-off at 1.12
  times it at slow. The ECO's split should judge each net at sign-off's slow
  corner (or at 300/1.12 fF); that change is not made or run.
- The scenes' loads read 5 to 8% above a one-corner session of the same
  parasitics file; the cause is not found.
- Only one ECO round runs; a second (``ECO_ROUNDS=2``) was not tried with the
  changes above.
