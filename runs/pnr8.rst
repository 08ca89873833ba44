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
``flow/eco.tcl``), or one corner as ``flow/corner_check.tcl`` does.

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
   closest to it, the gate that it guards (234 diodes in pnr8);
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
the probe was stopped, so that is no cure. The ECO now splits such nets itself (19af2d3): on the same database
the two nets split into 0.18 and 0.12 pF, and 0.08 pF behind the second
buffer, by estimate.

pnr8: the ECO at 512428f
------------------------

The rebuffer chains are removed. The ECO ran again from the first route in
pnr8's checkout, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` went
on to the sign-off run.

PNR8_FIGURES

pnr8b: the ECO at 19af2d3
-------------------------

PNR8B_FIGURES
