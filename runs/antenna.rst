Strict antenna check of the sign-off GDS
========================================

We checked the GDS of the sign-off run at f8cec62 (``runs/pnr3-signoff.rst``) with
a stricter copy of the kit's antenna deck. The kit's ``antenna.drc`` takes any
diffusion on a gate's net as protection, whatever layer joins it. A net whose
driver is reached only through Metal4 therefore passes at every layer, even
where the lower layers alone break the limit. In the copy, a layer's ratio is
protected only once diffusion of more than 0.16 um2 is joined through that
layer or a lower one. ``make antenna-strict`` (``flow/antenna.mk``) builds the
copy in ``$(BUILD)/antenna/`` from the kit's deck at run time, runs it on
``$(BUILD)/final.gds`` and summarises the report with
``scripts/antenna_summary.py``.

Run
---

::

    make antenna-strict BUILD=build/antenna

``build/antenna/final.gds`` was a link to the final GDS of that run. The
target names the GDS as a prerequisite only in a build folder that holds the
flow's ``gds.key``. A folder with just a linked GDS has no stage keys, and the
backend rules would make it rebuild the whole layout there. An order-only
prerequisite does not prevent that, because make still remakes one that is out
of date. Without ``gds.key`` the recipe checks that the GDS exists and fails
if it does not.

The run took 26 min 52 s with a peak of 2.8 GB. The deck was given four
threads, but it uses them for tiling only, and the net evaluation ran on one
core.

The summary allows a ratio up to 220 against the limit of 200, as the
sign-off tool's notes allow (``signoff help closing``, section ihp-sg13g2).
This applies to Ant.a and Ant.b. Any marker of another rule fails, and so does
any marker that carries no ratio.

Results
-------

For comparison, the kit's own ``antenna.drc`` was run on the same GDS with the
same options.

.. list-table::
   :header-rows: 1

   * - Deck
     - Markers
     - Input stages over 220
     - Worst ratio
     - Run time
   * - kit's antenna.drc
     - 0
     - 0
     -
     - 32 min 11 s
   * - strict copy
     - 272
     - 16
     - 262.6
     - 26 min 52 s

.. list-table::
   :header-rows: 1

   * - Rule
     - Limit
     - Markers
     - Over 220
     - Worst ratio
   * - Ant.b_Metal3
     - 200
     - 48
     - 32
     - 262.6
   * - Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
     - 200
     - 56 each
     - 32 each
     - 262.6
   * - all other rules
     -
     - 0
     - 0
     -

::

    Ant.b_Metal3             200       220       48     32      262.6
    Ant.b_Metal4             200       220       56     32      262.6
    gates with markers: 56
         733.105   1684.977  Ant.b_Metal3         262.6  m1=0.9 m2=76.2 m3=185.5 v1=0.4 v2=0.2 v3=0.2
        1477.735   2085.658  Ant.b_Metal3         261.6  m1=0.9 m2=100.2 m3=160.4 v1=0.4 v2=0.2 v3=0.2
    ANTENNA STRICT FAILED: 160 of 272 markers over the allowed ratio or without one

A gate that breaks the Metal3 rule shows again under every higher metal,
because the cumulative ratio only grows. The 272 markers lie on 56 gate
polygons, which are the n and p gates of 28 input stages on 24 nets. Sixteen
stages on 13 nets are over 220, and twelve lie between 200 and 220. No via,
contact, poly or diode rule has a marker, and no marker lies at a pad.

Every stage over 220 is an SRAM address input. The gates lie inside the macros,
40 to 55 um from the pins, so each was traced on the GDS through GatPoly,
Cont and Metal1 to Metal4 up to the macro's pin label. The router's own ratio
was read with ``check_antennas -net NET -verbose`` on the final database.

.. list-table::
   :header-rows: 1

   * - Macro
     - Pin
     - Net
     - Strict deck
     - check_antennas, Metal3
     - Pin's ANTENNAMAXAREACAR
   * - u_fold_b15
     - A_ADDR[4]
     - net19028
     - 262.6
     - 188.0
     - 74.3
   * - u_fold_b19
     - B_ADDR[8]
     - net19904
     - 261.6
     - 188.4
     - 72.8
   * - u_fold_b7
     - A_ADDR[7]
     - net18985
     - 260.8
     - 178.1
     - 82.4
   * - u_fold_b19
     - B_ADDR[4]
     - net19968
     - 259.7
     - 185.1
     - 74.3
   * - u_fold_b7
     - A_ADDR[6]
     - net19074
     - 258.7
     - 185.9
     - 72.5
   * - u_fold_a15
     - A_BIST_ADDR[1]
     - net21733
     - 255.8
     - 194.1
     - 61.4
   * - u_fold_a15
     - B_BIST_ADDR[1]
     - net21733
     - 255.7
     - 193.9
     - 61.4
   * - u_fold_a7
     - B_BIST_ADDR[1]
     - net21733
     - 254.3
     - 192.6
     - 61.4
   * - u_fold_a7
     - A_BIST_ADDR[1]
     - net21733
     - 253.7
     - 192.0
     - 61.4
   * - u_fold_b7
     - B_ADDR[5]
     - net19960
     - 245.0
     - 177.7
     - 67.0
   * - u_fold_b11
     - A_ADDR[7]
     - net18991
     - 243.9
     - 161.1
     - 82.4
   * - u_fold_b11
     - A_ADDR[6]
     - net19052
     - 241.2
     - 168.4
     - 72.5
   * - u_fold_b7
     - B_ADDR[1]
     - _031935_
     - 235.8
     - 179.3
     - 56.1
   * - u_fold_b7
     - B_ADDR[4]
     - net19959
     - 235.7
     - 161.1
     - 74.3
   * - u_fold_a23
     - A_BIST_ADDR[8]
     - net21410
     - 233.1
     - 161.2
     - 71.5
   * - u_fold_b7
     - A_ADDR[4]
     - net19072
     - 224.6
     - 150.0
     - 74.3

Between 200 and 220 are nine more SRAM inputs (A_DIN[10] of u_fold_a19 at
215.0, A_DIN[12] of u_fold_a11 at 213.2, and address or BIST address pins of
u_fold_b11, u_fold_a23, u_fold_b7, u_fold_b19 and u_fold_a19 down to 201.3).
Three standard-cell inputs are fed by flops over long Metal3 or Metal4 runs:
``_111079_/B`` (u_core.u_fold_b15.dump_select) at 200.6, and ``_102909_/B2``
and ``_102923_/B2`` (the capture_q nets of u_fold_b15 and u_fold_a7) at 200.2.

Cause
-----

Each of these nets leaves the SRAM pin on Metal2, runs on Metal3 and reaches
its driver only through Metal4. While Metal3 is etched, the gate behind the
pin carries the top-level Metal2 and Metal3 and the macro's own metal behind
the pin, with no diffusion joined. On every row above, the strict ratio is the
router's Metal3 ratio plus the pin's ANTENNAMAXAREACAR from the SRAM LEF,
within 0.4.

``check_antennas`` and ``repair_antennas`` count only the wires of the top
level and leave out the area inside the macro, which the LEF gives for these
address pins as 56 to 82 (up to 82.4 in both SRAM LEFs). The router saw 150
to 194 against 200 and placed no diode. The repair's margin of 10 applies to
the global-route estimate only, and the rounds after detailed routing repair
to the bare limit. The kit's deck counts the driver joined on Metal4 as
protection for every layer, so sign-off saw none of this either.

Proposed fix
------------

We propose a diode beside every driven SRAM input before global routing, in
``flow/route.tcl`` ahead of ``# GLOBAL ROUTE``. A diode joins the net within a
few tens of um of the pin, on Metal2 or Metal3, so the Metal3 run to the driver
no longer counts for the macro's gate.

.. code-block:: tcl

    # SRAM INPUT DIODES
    # check_antennas leaves out the metal inside a macro (ANTENNAMAXAREACAR in the SRAM LEFs, up to 82), so
    # every SRAM input with a driver gets a diode next to its pin. Each diode joins the fence of its fold
    # unit where there is one, because the fence is exclusive.
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set diodes 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        regexp {u_fold_([^.]+)\.} [$macro getName] -> unit
        set group [$block findGroup fold_$unit]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            set diode [odb::dbInst_create $block $diode_master sram_diode_$diodes]
            incr diodes
            [$diode findITerm A] connect $net
            if {$group ne "NULL"} {
                $group addInst $diode
            }
            set pin [$iterm getBBox]
            $diode setLocation [$pin xMin] [$pin yMin]
            $diode setPlacementStatus PLACED
        }
    }
    puts $report "sram_diodes $diodes"
    detailed_placement
    check_placement
    global_connect

We tried the block on the CTS database of this run without saving it. It
placed 1,086 diodes (one for each of the 1,086 SRAM inputs with a driver other
than a tie cell, out of 3,056 connected inputs), and ``check_placement``
passed. The largest move from a pin was 66.7 um, since rows stop 40 um short
of the macros. At 0.2 um wire width on a 0.2 um2 gate, that distance adds at
most about 67 to the pin's own 82, well under 200. The diodes take about
5,900 um2.

A margin alone is the weaker fix. ``repair_antennas -ratio_margin 45`` would
cover the largest pin area (82.4 of 200) but act on every net, and only on the
global-route estimate.

pnr5
----

The diodes are in the route stage since 135dc97. ``make antenna-strict`` on
pnr5's GDS (``runs/pnr5-signoff.rst``) took about half an hour beside the sign-off
runs and passed:

::

    Ant.b_Metal3             200       220        2      0      202.8
    ANTENNA STRICT PASSED: 10 markers, none over the allowed ratio

The 10 markers are the same two input stages counted at Metal3 to TopMetal2,
both at 202.8, under the 220 that may stand. No SRAM address input is among
the markers any more. The address nets now end in a buffer beside each pin
(``runs/pnr4.rst``), so the diodes guard short nets.

pnr6
----

``make antenna-strict`` on pnr6's GDS (a folder holding only a link to it, four
threads, 31 minutes) failed:

::

    Ant.b_Metal2             200       220        2      2      250.5
    Ant.b_Metal4             200       220        4      2      250.5
    gates with markers: 4
        1085.035   1830.740  Ant.b_Metal2         250.5  m1=1.0 m2=249.5 v1=0.2 v2=0.5
        1666.815   2041.023  Ant.b_Metal4         201.6  m1=0.9 m2=38.0 m3=139.4 m4=23.3 v1=0.4 v2=0.2 v3=0.2 v4=0.2
    ANTENNA STRICT FAILED: 12 of 20 markers over the allowed ratio or without one

The two gates at 250.5 are the D input of ``u_post_corr.band_q[0][63]``, whose
net runs 290 um on Metal2 and which sign-off's antenna check also fails
(249.5, ``runs/pnr6-signoff.rst``). The ECO's antenna rounds gave it three diodes
beside the flop and left it over the limit. The other two gates stand at
201.6, under the 220 that may stand. In pnr6 the SRAM diodes lie outside the
fences (``runs/pnr6.rst``), and no SRAM input is among the markers.

pnr7
----

``make antenna-strict`` on pnr7's GDS (``runs/pnr7-signoff.rst``), four threads,
about 31 minutes, beside the sign-off run::

    Ant.b_Metal3             200       220        2      2      649.1
    (the same two gates in Ant.b_Metal4, Metal5, TopMetal1 and TopMetal2)
    gates with markers: 2
        1529.230   1820.815  Ant.b_Metal3         649.1  m1=0.7 m2=2.3 m3=646.2 v1=0.2 v2=0.2 v3=0.3
        1529.230   1819.190  Ant.b_Metal3         649.1  m1=0.7 m2=2.3 m3=646.2 v1=0.2 v2=0.2 v3=0.3
    ANTENNA STRICT FAILED: 10 of 10 markers over the allowed ratio or without one

Both gates are the input of ``place24379``, on ``net27887``, which sign-off's
antenna check also fails (648.5). A fanout buffer of the ECO's repair drives
that net across about 1.1 x 1.1 mm, and the ECO's mend stage, which has no
antenna round, routed it. No other gate has a marker: pnr6's two input stages
at 201.6 are gone.

pnr8b
-----

``make antenna-strict`` on pnr8b's GDS (``runs/pnr8b-signoff.rst``), four threads,
37 minutes, beside its sign-off run::

    category               limit   allowed  markers   over      worst
    Ant.a                    200       220        0      0          -
    Ant.b_Metal2             200       220        0      0          -
    Ant.b_Metal3             200       220        0      0          -
    (every other category: 0 markers)
    gates with markers: 0
    ANTENNA STRICT PASSED: 0 markers, none over the allowed ratio

No gate has a marker. pnr7's ``net27887`` is gone with the fanout split that
made it (``runs/pnr8.rst``), and the ECO's antenna round gave 10 nets 29
diodes with every other cell locked; sign-off's antenna check passes too.

pnr9
----

``make antenna-strict BUILD=...`` on pnr9's GDS (``runs/pnr9-signoff.rst``), in a
folder that holds only a link to that GDS, four threads, 44 minutes, beside
its sign-off run::

    category               limit   allowed  markers   over      worst
    Ant.a                    200       220        0      0          -
    Ant.b_Metal2             200       220        0      0          -
    Ant.b_Metal3             200       220        0      0          -
    (every other category: 0 markers)
    gates with markers: 0
    ANTENNA STRICT PASSED: 0 markers, none over the allowed ratio

The ECO's antenna round gave 8 nets diodes, with every other cell locked, and
the capacitance round and the mend stage left no antenna net.

Release 1.2, both revisions
---------------------------

``make antenna-strict`` on the two final GDS files of release 1.2's run
(d99b6e9), each in a scratch build folder with ``ANTENNA_GDS`` naming the
GDS, side by side at four threads each: 22 min 41 s for revision A and
23 min 11 s for revision B. Both passed with the same 18 markers on 4 gates,
the worst at a ratio of 209.0 against the 220 allowed; revision B's ECO, whose
29 new diodes sit on the inputs of its far cells, added none.

::

    category               limit   allowed  markers   over      worst
    Ant.b_Metal3             200       220        2      0      202.2
    Ant.b_Metal4             200       220        4      0      209.0
    Ant.b_Metal5             200       220        4      0      209.0
    Ant.b_TopMetal1          200       220        4      0      209.0
    Ant.b_TopMetal2          200       220        4      0      209.0
    (every other category: 0 markers)
    gates with markers: 4
        1660.695   2043.658  Ant.b_Metal4         209.0  m1=1.3 m2=22.0 m3=149.9 m4=35.9 v1=0.4 v2=0.2 v3=0.2 v4=0.2
        1666.815   2041.023  Ant.b_Metal3         202.2  m1=0.9 m2=37.5 m3=163.8 v1=0.4 v2=0.2 v3=0.2
    ANTENNA STRICT PASSED: 18 markers, none over the allowed ratio

The markers were not traced to their nets.

Not checked
-----------

- The fix went into ``flow/route.tcl`` after this run, and pnr5 passed
  (above). pnr5's electrical check has no SRAM pin over its limit.
- The first attempt wrote no report. The deck reads a relative report path
  from the layout's folder and could not write there, yet klayout exited with
  0, and only the step after it failed. The target now passes absolute paths,
  and the summary fails on a missing report.
- The summary was seen to fail on a missing report, a truncated one, an empty
  file and an XML file of another kind, and on a report with a ratio of 300.
  It passed on a report with no marker, made by the deck on a small clean
  layout, on one with a single ratio of 210, and on the kit deck's report of
  this GDS. The deck copy fails to build when one of its edits matches
  nothing in the kit's deck.
- The diode trial ran on a database without the fold-unit fences of d8d9aa8.
  pnr5 placed the diodes in the fences and pnr6 outside them, and neither
  has an SRAM input among its markers.
