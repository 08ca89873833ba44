pnr9: the ECO judged at sign-off's corners
==========================================

pnr9 is the sixth closure run. It is ``make signoff THREADS=7
SIGNOFF_FLAGS=--record`` in a clean checkout. The stages up to the first
route were built there at 267bf69, and their content is the same as pnr8's
and pnr8b's (the first route's parasitics file is the same byte for byte,
after its date line). make was stopped as the ECO stage began, and started
again in the same checkout at 7c497cf, whose stage inputs up to the first
route are those of 267bf69. Every stage from the ECO on was built at
7c497cf.

The changes came from probes of pnr8's first route and from a trial of the
ECO on a copy of it, in a build folder of its own under ``georgina-exp9``.

Probes
------

Wire capacitance at each corner
    Sign-off writes the nominal extraction with a capacitance unit of 1.12
    (slow) and 0.88 (fast) in its parasitics files; the resistance is the
    same, and the wire capacitance matched the flow's own extraction of
    pnr8b's ECO on every net with over 10 fF. A one-corner session of
    pnr8b's ECO database that reads its extraction at 1.12 lists the same six
    capacitance misses as pnr8b's sign-off (``place24144/X`` 0.33 pF down to
    ``u_cfg_decoder.wr_data[12]/Q`` 0.30 pF).

Scenes against one corner
    With each corner's scenes reading a parasitics file of their own, the
    flow's slow scene and a one-corner session of the same database read the
    same setup (-0.161 ns on the trial's ECO). pnr8's scenes, which shared one
    parasitics file across both corners, read 0.35 ns worse than a one-corner
    session. The cause is not isolated further.

Liberty
    Sign-off reads the standard cells from the flow platform's copy of the
    slow, typical and fast views (revision 0.1.3), and the flow reads them
    from the kit (revision 0.1.4). The two differ in about 1,800 lines of
    tables and in pin capacitance ranges. On the trial's database at
    sign-off's capacitance and with the sign-off SDC, the flow's Liberty reads
    -0.16 ns of setup at slow and +0.00 ns of hold at fast, and sign-off's
    reads +0.05 and +0.04 ns. The flow is the more pessimistic, so it keeps
    that margin; it has not been moved to the platform's views.

Routing tool row
    ``signoff run --only routing`` (signoff 1.6d) on pnr8b's layout again
    counts the 52 bond-pad ports on TopMetal2 as nets above Metal5.

The ECO stage now
-----------------

#. Every session that times a corner on extracted wires reads them at that
   corner's capacitance, by a copy of the parasitics file with sign-off's
   unit (``flow/corners.tcl``): the ECO's scenes, the corner reports, the
   routed check and the hand-off views.
#. A driver over its limit whose loads are all far goes to the ``_2`` cell
   of its kind (0.6 pF), since a split buffer there leaves the long wire on
   the driver (``place23553``).
#. A capacitance round follows the last round, on its extraction, and only
   resizes or splits what is over (``flow/eco_capacitance.tcl``).
#. The mend stage clears every net within 2 um of a marker that a round
   left, and routes those nets again with the open ones.

Trial on pnr8's first route
---------------------------

The trial ran each ECO step of 267bf69 by hand at seven threads, then the
mend stage of f43854d on its first round, and the capacitance round of 7c497cf
on its ECO database, each beside the other.

The first round split 9 nets on the extracted wires at 1.12 (``place23584/X``
0.39 pF down to ``u_fold_a7.shift_out/Q`` 0.31 pF) and left ``place23553/X``
(every load far). Its route then ended with 4 Metal2 spacing markers
(``_008350_``, ``_008432_``, ``_008798_``, ``_008481_``, around
1550 to 1590 um, 1448 to 1457 um), the same after each of three passes
that rerouted only those nets. The mend stage of 267bf69 did nothing, since
no net was open. Read at 1.12, five drivers came out over 0.3 pF, none of
them over it before the round: the round's own route had lengthened their
nets (``place24144``: 205 to 279 fF of wire).

The mend stage of f43854d cleared 25 nets within 2 um of the 4 markers and
routed them with no marker left. The capacitance round resized the five
drivers (three ``sg13g2_buf_1``, two ``sg13g2_sdfrbpq_1``), cleared 50 nets,
and routed them in 711 s with no marker and no antenna net; read at 1.12, no
driver in the core is over its limit.

pnr9's ECO
----------

From ``eco_round1.rpt``, ``eco_capacitance.rpt`` and ``eco_mend.rpt``:

- first round: the flow's slow scene read -0.737 ns (TNS -61.28 ns) on the
  first route at sign-off's capacitance; 10 nets split or resized
  (``place23553/X`` to ``sg13g2_buf_2``), 230 diodes off and back on, 33
  rebuffer cells removed, 155 changed cells, 391 nets cleared and 433 over
  them. One antenna round (8 nets), then the same 4 Metal2 spacing markers
  as the trial after each of three passes; 4,352 s of detailed routing;
- capacitance round: 4 drivers over 0.3 pF, each resized (``place24144``,
  ``place23536``, ``u_post_corr.band_q[0][2]``, ``u_cfg_decoder.wr_data[12]``),
  46 nets routed in 786 s with no marker and no antenna net;
- mend: 25 nets within 2 um of the first round's markers routed again, no
  marker, no antenna net, no net open.

After the ECO the flow's slow scene reads -0.163 ns of setup (250 ps
uncertainty and 5% derates, the flow's Liberty) and +0.018 ns of hold at
fast. A one-corner session with sign-off's SDC, Liberty and capacitance reads
+0.05 ns of setup at slow and +0.06 ns of hold at fast, and no core driver
over its capacitance limit. The ECO took 112 minutes at seven threads, 73 of
them in the first round's detailed routing.

Sign-off
--------

``make``'s sign-off run gave SIGNOFF OPEN: 28 passed; open: routing (the
``top_layer`` tool row); not applicable: frozen, rebuilt, levels, faults,
record. Electrical passes with no pin over its limit, setup is +0.047 ns and
hold +0.056 ns, DRC has no marker (6,604 s) and LVS passes
(``runs/pnr9-signoff.rst``). Setup is 0.089 ns under pnr8b's; its worst endpoint
was not compared with pnr8b's.

Not done
--------

- The flow still reads the kit's Liberty for the standard cells, where
  sign-off reads the platform's copy (above); moving the flow to the
  platform's views would change every stage and was not run.
- The round's own route passes still reroute only the marked nets. In pnr9
  they took three passes of about 8 minutes each and left the same markers,
  which the mend stage then cleared; moving the clearing near the markers into
  the round was not tried.
- A second full round (``ECO_ROUNDS=2``) was not run with these changes.
- The trial's steps ran by hand in a build folder of their own; only pnr9's
  ECO ran them through ``make``.
