pnr3: the stitched design to a GDS, with an ECO round
====================================================

pnr3 is run9's placement (Han-Carlson carry trees) taken through
``make stitch cts route eco finish gds views`` at eight threads. Its sign-off
run stands in ``runs/pnr3-signoff.rst``. A first sign-off run was also made on
pnr3's routed database before the ECO round (``FINISH_INPUT=route``), and
several figures below come from it.

Clock tree
----------

The register tree waits for the 60 MHz domain as in pnr2, and the SRAMs are
chained to 0.5 ns before the register mean:

::

    clk_core     5059 sinks  mean 5.022 ns  target 4.980 ns
    clk_half      768 sinks  mean 5.051 ns  target 5.022 ns
    g_lane[7]      84 sinks  mean 5.136 ns  target 5.022 ns
    SRAMs        4.443 to 4.570 ns, target 4.522 ns
    balance cells 102

The two-corner session repaired slew and capacitance, setup and hold within
each clock and ended at +0.001 ns setup at slow. The one-corner hold sessions
that follow then added 751 delay cells for the crossings between clk_core and
the 60 MHz domain at the fast corner (-0.444 ns before, -0.082 ns after) and
16 for shift. Some of them sit on a driver that also starts a long core path,
so setup at slow fell to -0.503 ns (TNS -4.82 ns) on ``rec_data``:

::

    u_core.dl_capture[1]/Q -> hold25247 (0.69 ns) -> ... -> u_core.rec_data[493]/D   -0.50

A slow-corner guard list that barred those nets from delay cells, and a
register tree 0.3 ns later than the 60 MHz domain, were each tried on a copy
of the clock tree stage (-0.525 and -0.493 ns), and neither was kept.

Routing
-------

Global routing ended without overflow (Metal2 32%, Metal3 27% of their
resources), and detailed routing took 17 minutes with no marker left:

::

    global_route_s 54
    detailed_route_s 1014
    antenna_rounds 1
    router_violations 0

Extracted, setup at slow fell to -1.09 ns. The worst paths all belong to
``u_fold_b15``. The placer split its logic over the bands below and above its
macro (263 and 277 cells), while the macro's pins face down, so the read data
and the collar's capture register cross the macro:

::

    B_DOUT[18] at y 1632.96 um, capture_q[18] at y 1821.96 um
    u_fold_b15.capture_q[2]/Q 1.27 ns (long net), _117072_ a21oi_1 1.45 ns
    u_fold_b15.saturated_s6   -1.09 ns
    u_fold_b15.u_collar.read_word_q[18]  -0.65 ns

The other nine fold units keep at least 90% of their cells on their macro's
pin side.

ECO
---

The ECO stage repairs on the extracted parasitics of the first route and
then routes again. An incremental detailed route failed twice. It first
stopped with ``[ERROR DRT-1010] Unsupported non-orthogonal wire`` on 62 nets
at SRAM and pad pins, whose off-grid access steps it could not read back.
With those nets cleared, it did not converge (342,514 markers after its first
pass, 340,818 after the second). The stage therefore clears every signal wire
and routes again from a fresh global route. The stage took 32 minutes in all
and again ended with no marker.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, slow (ns)
     - TNS (ns)
     - Hold, fast (ns)
   * - after the tree (one corner a session)
     - -0.503
     - -4.82
     - 0.050
   * - routed, extracted
     - -1.088
     - -16.59
     - -0.134
   * - after the ECO, extracted
     - -1.280
     - -14.07
     - -0.026

The ECO added 51 buffers for slew and capacitance, resized 12 cells and
inserted 45 hold cells. It could not buffer the SRAM outputs of
``u_fold_b15`` (``RSZ-0075 makeBufferedNet failed``), and the second route
made those nets longer, so WNS grew while TNS fell. The cause lies in the
placement of ``u_fold_b15``, which no ECO can move.

Own checks on pnr3's final database (``make check-routed``):

::

    ok   signal and clock wires on Metal1 to Metal5 only
    ok   scan nets 112.9 mm of 2784.4 mm routed signal wire (4.05%), 7226 nets, 6900 shared with functional loads, under 5%
    ok   clk_core  5731 flops, latency 4.373 to 5.111 ns, mean 4.588 ns, skew 0.739 ns (slow, late)
    ok   smp_clk    266 flops, latency 1.172 to 2.374 ns, mean 1.239 ns, skew 1.202 ns (slow, late)
    ok   10 SRAM clocks 0.346 to 0.648 ns ahead of the clk_core mean, target 0.50 +-0.25 ns
    ok   16 result outputs trail out_clk by at most 3.494 ns (sts_dump) at the slow corner, limit 8.917 ns
    ok   16 result outputs trail out_clk by at least 0.398 ns (upl_epoch) at the fast corner, limit 0.050 ns

On the final netlist, the shift simulation and the four-state simulation pass,
and their self-tests fail on a cut chain, two swapped flops and an unreset
error flag (``make scan-shift``, ``make fourstate`` and their ``-selftest``
targets with ``build/georgina/final.v``):

::

    loaded 1150 cycles, 0 flop mismatches
    SCAN SHIFT PASSED: six chains of 1149 1149 1150 1149 1149 1149 flops
    FOUR-STATE PASSED: no control output unknown in 640 samples

First sign-off run on the routed database
-----------------------------------------

While the ECO stage ran, ``signoff run`` was made on pnr3's routed database
without the ECO round (``FINISH_INPUT=route``, five jobs, 64 minutes for the
DRC decks alone). It passed lock, design, size, structure, placement,
antenna, equiv, crossings, grid, bench, power, coverage, macros, ir, lvs,
parasitics, corners, exceptions and mutants. The DRC decks found three faults
of our own fill and one of the floorplan:

::

    GFil.j   253372  Min. GatPoly:filler extension over Activ:filler (end cap) = 0.18
    M2.j          1  Min. global Metal2 density [%]: 35.00
    M2Fil.h       9  Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 [%]: 25.00
    M3Fil.h       1  (as M2Fil.h, Metal3)
    M5Fil.h       2  (as M2Fil.h, Metal5)
    metal1_drw_Offgrid  34  at x 370.63 um and 1922.85 um

The fill now draws the GatPoly square 0.2 um wider than the Activ square on
each side, keeps 0.45 um from drawn metal instead of 0.8 um, and puts 1 um
squares in the gaps that the 3 um squares leave (not on Metal4, which would
then come within 1% of its 60% maximum). On the same database, the kit's
density deck alone (``run_drc.py --density_only``) then passed, with Metal2
at 37.8% and Metal4 at 57.2%. The off-grid Metal1 is the ends of the standard
cell rails at the keep-out, whose side is 0.2 x 1,928.64 = 385.728 um and is
not snapped to the 5 nm grid. That fix changes the floorplan and is not in
pnr3.

.. image:: pnr3-routed.png
   :width: 500
