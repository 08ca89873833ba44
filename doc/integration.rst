Georgina-PNR integration and test
=================================

.. BEGIN FIGURES substitutions (written by scripts/integration_figures.py)

.. |run| replace:: release 1.3 (ecc1b08, make signoff THREADS=7)
.. |build| replace:: ``build/georgina``
.. |signoff| replace:: ``build/signoff/georgina-georgina``

.. END FIGURES substitutions

Georgina-PNR is a PN ranging correlator in IHP SG13G2, built as one flat
level, ``georgina``, that holds its own 76-pad ring and seal ring. Two 50 Msps
downlink channels arrive on a DDR sample bus and are folded into ten two-port
SRAM accumulators at the 120 MHz core clock. After each integration the chip
reports the round-trip delay as a 76-byte record on an 8-bit port with a
forwarded 60 MHz clock, and it drives the CCSDS uplink ranging code on three
pins. Test access is full scan in six chains and MBIST of the ten macros over
JTAG. Registers, records and pin behaviour are specified in the interface
specification.

This note serves chip integration and production test. Its measured and
extracted figures all come from one build, run |run|, with the build folder
|build| and the sign-off output |signoff|. Each table of such figures names
the run in its title. The tables are written by
``scripts/integration_figures.py``, which reads the two folders, times the
final database in one OpenROAD session per corner and stops with an error when
a file, a report section or a figure is missing. For another run we replace
every figure table and the run name with::

    make integration-figures BUILD=<build folder> SIGNOFF_OUT=<sign-off folder> RUN=<name>

which runs ``scripts/integration_figures.py BUILD SIGNOFF --run NAME --update
doc/integration.rst``. Without ``--update`` the script prints the same tables
as plain text.

The other tables hold design data. Their titles name the interface
specification, the RTL or the flow script that they come from, and they do not
change from run to run. Only a sign-off verdict of ``SIGNOFF PASS`` signs the
design off. The verdict of the run is in the run table below, and the checks it
left open are under `Open at hand-off`_.

.. BEGIN FIGURES run (written by scripts/integration_figures.py)

.. list-table:: Run, release 1.3 (ecc1b08, make signoff THREADS=7)
   :header-rows: 1

   * - Item
     - Value
   * - Run
     - release 1.3 (ecc1b08, make signoff THREADS=7)
   * - Build folder
     - ``build/georgina``
   * - Sign-off folder
     - ``build/signoff/georgina-georgina``
   * - Sign-off verdict
     - SIGNOFF OPEN (n/a 5, open 1, pass 28), signoff 1.6d, release false
   * - Die
     - 2,688.96 x 2,638.44 um
   * - Core
     - 1,928.64 x 1,874.88 um, 55,507 placed cells, 6,895 registers
   * - final.odb
     - sha256 285ed1106c39, the database that sign-off read
   * - Flow files
     - 18 flow files of the checkout that ran the script match the build's stage keys

.. END FIGURES run

Pad map
-------

Each pad is a kit cell ``sg13g2_IOPad<Cell>`` with a ``bondpad_70x70`` on
TopMetal2, and ``sg13g2_Corner`` and ``sg13g2_Filler*`` cells close the ring.
West and east are listed from south to north, north and south from west to
east, in the order that ``flow/floorplan.tcl`` places them. The bond pad
centres are also the pin shapes of ``georgina.lef``. The tables are read from
``final.def``: the side and order from the pad cell positions, the pad name
from the net on its pad pin, and the direction from the port.

.. BEGIN FIGURES pads_west (written by scripts/integration_figures.py)

.. list-table:: Pads on the west side, south to north, release 1.3 (ecc1b08, make signoff THREADS=7)
   :header-rows: 1

   * - No.
     - Pad
     - Dir
     - Cell
     - Bond pad centre (um)
   * - 1
     - IOVDD
     - supply
     - IOVdd
     - 105.0, 653.0
   * - 2
     - VDD
     - supply
     - Vdd
     - 105.0, 743.0
   * - 3
     - ``smp_data[0]``
     - in
     - In
     - 105.0, 833.0
   * - 4
     - ``smp_data[1]``
     - in
     - In
     - 105.0, 923.0
   * - 5
     - ``smp_data[2]``
     - in
     - In
     - 105.0, 1013.0
   * - 6
     - ``smp_data[3]``
     - in
     - In
     - 105.0, 1103.0
   * - 7
     - ``smp_data[4]``
     - in
     - In
     - 105.0, 1193.0
   * - 8
     - ``smp_data[5]``
     - in
     - In
     - 105.0, 1283.0
   * - 9
     - ``smp_clk``
     - in
     - In
     - 105.0, 1373.0
   * - 10
     - ``smp_frame``
     - in
     - In
     - 105.0, 1463.0
   * - 11
     - ``smp_data[6]``
     - in
     - In
     - 105.0, 1553.0
   * - 12
     - ``smp_data[7]``
     - in
     - In
     - 105.0, 1643.0
   * - 13
     - ``smp_data[8]``
     - in
     - In
     - 105.0, 1733.0
   * - 14
     - ``smp_data[9]``
     - in
     - In
     - 105.0, 1823.0
   * - 15
     - ``smp_data[10]``
     - in
     - In
     - 105.0, 1913.0
   * - 16
     - ``smp_data[11]``
     - in
     - In
     - 105.0, 2003.0
   * - 17
     - ``clk_core``
     - in
     - In
     - 105.0, 2093.0
   * - 18
     - VSS
     - supply
     - Vss
     - 105.0, 2183.0
   * - 19
     - IOVSS
     - supply
     - IOVss
     - 105.0, 2273.0

.. END FIGURES pads_west

.. BEGIN FIGURES pads_east (written by scripts/integration_figures.py)

.. list-table:: Pads on the east side, south to north, release 1.3 (ecc1b08, make signoff THREADS=7)
   :header-rows: 1

   * - No.
     - Pad
     - Dir
     - Cell
     - Bond pad centre (um)
   * - 1
     - IOVSS
     - supply
     - IOVss
     - 2583.0, 509.0
   * - 2
     - IOVDD
     - supply
     - IOVdd
     - 2583.0, 599.0
   * - 3
     - ``upl_epoch``
     - out
     - Out30mA
     - 2583.0, 689.0
   * - 4
     - ``upl_chip``
     - out
     - Out30mA
     - 2583.0, 779.0
   * - 5
     - ``upl_code``
     - out
     - Out30mA
     - 2583.0, 869.0
   * - 6
     - VSS
     - supply
     - Vss
     - 2583.0, 959.0
   * - 7
     - ``out_valid``
     - out
     - Out30mA
     - 2583.0, 1049.0
   * - 8
     - ``out_data[0]``
     - out
     - Out30mA
     - 2583.0, 1139.0
   * - 9
     - ``out_data[1]``
     - out
     - Out30mA
     - 2583.0, 1229.0
   * - 10
     - ``out_data[2]``
     - out
     - Out30mA
     - 2583.0, 1319.0
   * - 11
     - ``out_data[3]``
     - out
     - Out30mA
     - 2583.0, 1409.0
   * - 12
     - ``out_clk``
     - out
     - Out30mA
     - 2583.0, 1499.0
   * - 13
     - ``out_data[4]``
     - out
     - Out30mA
     - 2583.0, 1589.0
   * - 14
     - ``out_data[5]``
     - out
     - Out30mA
     - 2583.0, 1679.0
   * - 15
     - ``out_data[6]``
     - out
     - Out30mA
     - 2583.0, 1769.0
   * - 16
     - ``out_data[7]``
     - out
     - Out30mA
     - 2583.0, 1859.0
   * - 17
     - IOVDD
     - supply
     - IOVdd
     - 2583.0, 1949.0
   * - 18
     - VDD
     - supply
     - Vdd
     - 2583.0, 2039.0
   * - 19
     - IOVSS
     - supply
     - IOVss
     - 2583.0, 2129.0

.. END FIGURES pads_east

.. BEGIN FIGURES pads_north (written by scripts/integration_figures.py)

.. list-table:: Pads on the north side, west to east, release 1.3 (ecc1b08, make signoff THREADS=7)
   :header-rows: 1

   * - No.
     - Pad
     - Dir
     - Cell
     - Bond pad centre (um)
   * - 1
     - IOVDD
     - supply
     - IOVdd
     - 759.0, 2533.0
   * - 2
     - ``scan_in[0]``
     - in
     - In
     - 849.0, 2533.0
   * - 3
     - ``scan_in[1]``
     - in
     - In
     - 939.0, 2533.0
   * - 4
     - ``scan_in[2]``
     - in
     - In
     - 1029.0, 2533.0
   * - 5
     - VDD
     - supply
     - Vdd
     - 1119.0, 2533.0
   * - 6
     - VSS
     - supply
     - Vss
     - 1209.0, 2533.0
   * - 7
     - ``scan_in[3]``
     - in
     - In
     - 1299.0, 2533.0
   * - 8
     - ``scan_in[4]``
     - in
     - In
     - 1389.0, 2533.0
   * - 9
     - ``scan_in[5]``
     - in
     - In
     - 1479.0, 2533.0
   * - 10
     - ``scan_en``
     - in
     - In
     - 1569.0, 2533.0
   * - 11
     - ``test_mode``
     - in
     - In
     - 1659.0, 2533.0
   * - 12
     - IOVSS
     - supply
     - IOVss
     - 1749.0, 2533.0
   * - 13
     - VDD
     - supply
     - Vdd
     - 1839.0, 2533.0
   * - 14
     - VSS
     - supply
     - Vss
     - 1929.0, 2533.0

.. END FIGURES pads_north

.. BEGIN FIGURES pads_south (written by scripts/integration_figures.py)

.. list-table:: Pads on the south side, west to east, release 1.3 (ecc1b08, make signoff THREADS=7)
   :header-rows: 1

   * - No.
     - Pad
     - Dir
     - Cell
     - Bond pad centre (um)
   * - 1
     - IOVSS
     - supply
     - IOVss
     - 363.0, 105.0
   * - 2
     - VDD
     - supply
     - Vdd
     - 448.0, 105.0
   * - 3
     - ``scan_out[0]``
     - out
     - Out16mA
     - 533.0, 105.0
   * - 4
     - ``scan_out[1]``
     - out
     - Out16mA
     - 619.0, 105.0
   * - 5
     - ``scan_out[2]``
     - out
     - Out16mA
     - 704.0, 105.0
   * - 6
     - VSS
     - supply
     - Vss
     - 790.0, 105.0
   * - 7
     - IOVDD
     - supply
     - IOVdd
     - 875.0, 105.0
   * - 8
     - ``scan_out[3]``
     - out
     - Out16mA
     - 960.0, 105.0
   * - 9
     - ``scan_out[4]``
     - out
     - Out16mA
     - 1046.0, 105.0
   * - 10
     - ``scan_out[5]``
     - out
     - Out16mA
     - 1131.0, 105.0
   * - 11
     - ``rst_n``
     - in
     - In
     - 1216.0, 105.0
   * - 12
     - VDD
     - supply
     - Vdd
     - 1302.0, 105.0
   * - 13
     - VSS
     - supply
     - Vss
     - 1387.0, 105.0
   * - 14
     - ``sts_busy``
     - out
     - Out16mA
     - 1473.0, 105.0
   * - 15
     - ``sts_dump``
     - out
     - Out16mA
     - 1558.0, 105.0
   * - 16
     - ``sts_ready``
     - out
     - Out16mA
     - 1643.0, 105.0
   * - 17
     - ``sts_error``
     - out
     - Out16mA
     - 1729.0, 105.0
   * - 18
     - IOVSS
     - supply
     - IOVss
     - 1814.0, 105.0
   * - 19
     - ``tck``
     - in
     - In
     - 1899.0, 105.0
   * - 20
     - ``tms``
     - in
     - In
     - 1985.0, 105.0
   * - 21
     - ``tdi``
     - in
     - In
     - 2070.0, 105.0
   * - 22
     - ``tdo``
     - out
     - Out16mA
     - 2156.0, 105.0
   * - 23
     - ``trst_n``
     - in
     - In
     - 2241.0, 105.0
   * - 24
     - IOVDD
     - supply
     - IOVdd
     - 2326.0, 105.0

.. END FIGURES pads_south

.. BEGIN FIGURES pad_cells (written by scripts/integration_figures.py)

.. list-table:: Pad cells, release 1.3 (ecc1b08, make signoff THREADS=7)
   :header-rows: 1

   * - Cell
     - Pads
     - Dir
     - Size (um)
   * - ``sg13g2_IOPadIOVdd``
     - 6
     - supply
     - 80 x 180
   * - ``sg13g2_IOPadIOVss``
     - 6
     - supply
     - 80 x 180
   * - ``sg13g2_IOPadIn``
     - 28
     - in
     - 80 x 180
   * - ``sg13g2_IOPadOut16mA``
     - 11
     - out
     - 80 x 180
   * - ``sg13g2_IOPadOut30mA``
     - 13
     - out
     - 80 x 180
   * - ``sg13g2_IOPadVdd``
     - 6
     - supply
     - 80 x 180
   * - ``sg13g2_IOPadVss``
     - 6
     - supply
     - 80 x 180

76 pads: 52 signal and 24 supply; 76 bond pads (bondpad\_70x70, 70 x 70 um), 4 corner cells and 131 ring fillers.

.. END FIGURES pad_cells

The result, ``out_clk`` and uplink outputs use the 30 mA cell, so that the pad
delay appears in the clock and in the data alike. The ``sts_*`` pins are timed
against ``out_clk`` as well but use the 16 mA cell, and their trail behind
``out_clk`` is given under `Pin timing`_. ``tdo`` is a plain output and is
driven at all times, never high impedance.

Supplies and power grid
-----------------------

The core grid is fed at the VDD and VSS pads. IOVDD and IOVSS reach only the
pad ring, through the abutment of the pad cells. The supply levels are those of
the kit corners that ``flow/corners.tcl`` reads.

.. BEGIN FIGURES supplies (written by scripts/integration_figures.py)

.. list-table:: Supply nets, pads and routed grid, release 1.3 (ecc1b08, make signoff THREADS=7)
   :header-rows: 1

   * - Net
     - Pads
     - Level
     - Connects
     - Routed shapes in final.def
   * - VDD
     - W2, E18, N5, N13, S2, S12
     - 1.20 V (1.08 to 1.32 V)
     - standard-cell rails (VDD); SRAM periphery (VDD!); SRAM array (VDDARRAY!); pad ring core rail (vdd)
     - Metal1 followpin 0.44 um x 213; Metal5 drcfill 0.62 um x 3240; Metal5 stripe 2 um x 86; TopMetal1 ring 5 um x 2; TopMetal1 stripe 2.2 um x 25; TopMetal2 ring 5 um x 2; TopMetal2 stripe 2.2 um x 25; TopMetal2 stripe 8.33 um x 7; TopMetal2 stripe 13.33 um x 36
   * - VSS
     - W18, E6, N6, N14, S6, S13
     - 0 V
     - standard-cell rails (VSS); SRAM ground (VSS!); pad ring core rail (vss)
     - Metal1 followpin 0.44 um x 214; Metal5 drcfill 0.62 um x 3475; Metal5 stripe 2 um x 86; TopMetal1 ring 5 um x 2; TopMetal1 stripe 2.2 um x 26; TopMetal2 ring 5 um x 2; TopMetal2 stripe 2.2 um x 25; TopMetal2 stripe 3.33 um x 4; TopMetal2 stripe 8.33 um x 7; TopMetal2 stripe 13.33 um x 35; TopMetal2 stripe 20 um x 2
   * - IOVDD
     - W1, E2, E17, N1, S7, S24
     - 3.30 V (3.00 to 3.60 V)
     - pad ring I/O rail (iovdd)
     - none (pad ring abutment)
   * - IOVSS
     - W19, E1, E19, N12, S1, S18
     - 0 V
     - pad ring I/O rail (iovss)
     - none (pad ring abutment)

.. END FIGURES supplies

``flow/pdn.tcl`` builds the grid as follows:

- a core ring on TopMetal1 and TopMetal2 just outside the core, joined to the
  VDD and VSS pads (the wide TopMetal2 shapes in the table above);
- straps over the whole core, TopMetal1 vertical and TopMetal2 horizontal;
- Metal1 followpins on the standard-cell rows, reached from TopMetal1 by via
  stacks;
- Metal5 straps over each SRAM, tied to its upright Metal4 supply pins and to
  TopMetal1.

.. BEGIN FIGURES grid (written by scripts/integration_figures.py)

.. list-table:: Power grid settings (flow/pdn.tcl), release 1.3 (ecc1b08, make signoff THREADS=7)
   :header-rows: 1

   * - Grid
     - Item
     - Layers
     - Settings
   * - core (core area)
     - ring
     - TopMetal1, TopMetal2
     - width 5.0 um; spacing 2.0 um; outside the core by 4.5 um; connect to pads
   * - core (core area)
     - straps
     - Metal1
     - width 0.44 um; followpins; extend to core ring
   * - core (core area)
     - straps
     - TopMetal1
     - width 2.2 um; pitch 75.6 um; offset 13.6 um; extend to core ring
   * - core (core area)
     - straps
     - TopMetal2
     - width 2.2 um; pitch 75.6 um; offset 13.6 um; extend to core ring
   * - core (core area)
     - vias
     - Metal1, TopMetal1
     -
   * - core (core area)
     - vias
     - TopMetal1, TopMetal2
     -
   * - sram (over the SRAM macros)
     - straps
     - Metal5
     - width 2.0 um; pitch 20.0 um; spacing 8.0 um; offset 4.0 um
   * - sram (over the SRAM macros)
     - vias
     - Metal4, Metal5
     -
   * - sram (over the SRAM macros)
     - vias
     - Metal5, TopMetal1
     -

.. END FIGURES grid

Outside the macros the grid has no straps on Metal2 to Metal5, only the via
stacks from the Metal1 rails up to TopMetal1 with their Metal5 fill patches.
The keep-out has no rows, so it holds no grid below TopMetal1.

The requirement is a static drop under 2% per rail at 1.25 times the power of
both channels folding at full rate, with the uplink and output running. We
take that as both channels folding every slot in back-to-back integrations (a
record leaving while the next integration folds). Static drop is linear in
current, so we hold it to 2% / 1.25 = 1.6% at that power itself, fed at the
pads. The second integration of the ``test=workload`` bench run, which
sign-off's power window selects, is that condition. The power and the drop of
the run are under `Figures of the run`_.

Clocks and resets
-----------------

``clk_core``, ``smp_clk`` and ``tck`` are mutually asynchronous.

.. list-table:: Clock pins, from the interface specification (Ports) and flow/sdc/clocks_func.sdc
   :header-rows: 1
   :widths: 12 16 12 60

   * - Pin
     - Period
     - Duty
     - Use
   * - ``clk_core``
     - 8.333 ns
     - 50%
     - core, SRAMs and MBIST on the rising edge, and the 60 MHz domain through
       a divider gate, whose high phase is the ``clk_core`` high phase
   * - ``smp_clk``
     - 20 ns
     - 50%
     - Both edges are used. The rising edge launches channel A, captured on
       the following falling edge, and the falling edge launches channel B,
       captured on the following rising edge
   * - ``tck``
     - 50 ns
     - 50%
     - TAP on the rising edge; ``tdo``, the instruction and the MBIST
       request change on the falling edge
   * - ``out_clk``
     - 16.667 ns
     - 25%
     - output, forwarded from the 60 MHz domain and high for 4.167 ns. Only
       its rising edge is a timing reference

The 60 MHz domain (``clk_half`` in the constraints) passes every other core
pulse through a clock gate, so each ``out_clk`` rising edge is a ``clk_core``
rising edge. One channel A word and the channel B word after it form a slot in
the sample FIFO.

Clock latency
~~~~~~~~~~~~~

The latencies are taken from the clock pad to the clock pin of every flop, as
the tree stage and our routed check take them: the late arrival at the pin,
read with ``get_property``, less the time of the clock edge. They come from one
OpenROAD session per corner on ``final.odb``, with that corner's Liberty, the
``func`` constraints with the tree built, and the sign-off parasitics of the
corner. ``report_clock_latency`` is not used, since it counts the source
latency of the generated clocks twice. The ``clk_half`` flops are also reached
by ``clk_core``, through the divider gate and the clock mux, and are counted
under ``clk_half`` only.

.. BEGIN FIGURES clock_latency (written by scripts/integration_figures.py)

.. list-table:: Clock latency at the register clock pins, func (ns), release 1.3 (ecc1b08, make signoff THREADS=7)
   :header-rows: 1

   * - Clock
     - Period
     - Corner
     - Flops
     - Min
     - Mean
     - Max
     - Skew
   * - ``clk_core``
     - 8.333
     - slow
     - 5,731
     - 4.923
     - 5.022
     - 5.335
     - 0.412
   * - ``clk_half``
     - 16.666
     - slow
     - 768
     - 4.515
     - 4.557
     - 4.633
     - 0.118
   * - ``smp_clk``
     - 20.000
     - slow
     - 266
     - 1.392
     - 1.441
     - 1.871
     - 0.479
   * - ``tck``
     - 50.000
     - slow
     - 130
     - 0.958
     - 0.975
     - 1.694
     - 0.736
   * - ``clk_core``
     - 8.333
     - fast
     - 5,731
     - 2.152
     - 2.207
     - 2.382
     - 0.231
   * - ``clk_half``
     - 16.666
     - fast
     - 768
     - 1.938
     - 1.961
     - 2.002
     - 0.064
   * - ``smp_clk``
     - 20.000
     - fast
     - 266
     - 0.588
     - 0.611
     - 0.762
     - 0.174
   * - ``tck``
     - 50.000
     - fast
     - 130
     - 0.390
     - 0.406
     - 0.709
     - 0.319

Late arrival at each flop's clock pin less the clock edge, from the clock pad, with the derate of flow/sdc/margins.sdc; the clk\_half flops count only under clk\_half, and SRAM pins are listed apart.

.. END FIGURES clock_latency

The SRAM clocks are placed ahead of the ``clk_core`` flops by useful skew, by
0.5 ns at the slow corner within 0.25 ns. The lead below is the ``clk_core``
flop mean of the same corner less the pin's latency.

.. BEGIN FIGURES sram_clocks (written by scripts/integration_figures.py)

.. list-table:: SRAM clock pins on clk_core, func (ns), release 1.3 (ecc1b08, make signoff THREADS=7)
   :header-rows: 1

   * - Macro
     - Pin
     - Slow latency
     - Slow lead
     - Fast latency
     - Fast lead
   * - ``a11``
     - ``A_CLK``
     - 4.414
     - 0.608
     - 1.917
     - 0.290
   * - ``a11``
     - ``B_CLK``
     - 4.414
     - 0.608
     - 1.917
     - 0.290
   * - ``a15``
     - ``A_CLK``
     - 4.431
     - 0.591
     - 1.948
     - 0.259
   * - ``a15``
     - ``B_CLK``
     - 4.431
     - 0.591
     - 1.948
     - 0.259
   * - ``a19``
     - ``A_CLK``
     - 4.385
     - 0.637
     - 1.907
     - 0.300
   * - ``a19``
     - ``B_CLK``
     - 4.385
     - 0.637
     - 1.907
     - 0.300
   * - ``a23``
     - ``A_CLK``
     - 4.455
     - 0.567
     - 1.958
     - 0.249
   * - ``a23``
     - ``B_CLK``
     - 4.455
     - 0.567
     - 1.958
     - 0.249
   * - ``a7``
     - ``A_CLK``
     - 4.533
     - 0.489
     - 2.013
     - 0.194
   * - ``a7``
     - ``B_CLK``
     - 4.533
     - 0.489
     - 2.013
     - 0.194
   * - ``b11``
     - ``A_CLK``
     - 4.491
     - 0.531
     - 1.969
     - 0.238
   * - ``b11``
     - ``B_CLK``
     - 4.491
     - 0.531
     - 1.970
     - 0.237
   * - ``b15``
     - ``A_CLK``
     - 4.547
     - 0.475
     - 2.021
     - 0.186
   * - ``b15``
     - ``B_CLK``
     - 4.548
     - 0.474
     - 2.021
     - 0.186
   * - ``b19``
     - ``A_CLK``
     - 4.688
     - 0.335
     - 2.022
     - 0.186
   * - ``b19``
     - ``B_CLK``
     - 4.688
     - 0.334
     - 2.022
     - 0.185
   * - ``b23``
     - ``A_CLK``
     - 4.686
     - 0.336
     - 2.053
     - 0.154
   * - ``b23``
     - ``B_CLK``
     - 4.686
     - 0.336
     - 2.054
     - 0.154
   * - ``b7``
     - ``A_CLK``
     - 4.628
     - 0.394
     - 2.049
     - 0.158
   * - ``b7``
     - ``B_CLK``
     - 4.629
     - 0.394
     - 2.049
     - 0.158

Lead is the clk\_core flop mean less the pin's latency; at slow the 20 pins lead by 0.334 to 0.637 ns. Each macro is u\_core.u\_fold\_<unit>.u\_ram.g\_macro.u\_macro.

.. END FIGURES sram_clocks

Sign-off checks the skew of the registers at the ports against their clock's
mean and the clock slew at the typical corner:

.. BEGIN FIGURES signoff_clocks (written by scripts/integration_figures.py)

.. list-table:: Sign-off clock checks, func and capture, release 1.3 (ecc1b08, make signoff THREADS=7)
   :header-rows: 1

   * - Item
     - Status
     - Result
   * - tree/func
     - pass
     - 6925 clock pins
   * - port\_skew/func/slow\_1p08V\_125C/smp\_clk
     - pass
     - 0.40086 ns (at most 0.6), u\_core.u\_smp\_capture.fall\_a\_q[5]$\_DFF\_NN0\_/CLK at 1.742, mean 1.341; 0 of 26 port registers over
   * - port\_skew/func/slow\_1p08V\_125C/clk\_core
     - pass
     - 0.19299 ns (at most 0.5), u\_core.u\_post\_corr.g\_lane[1].u\_lane.low\_q[9]$\_DFF\_P\_/CLK at 4.923, mean 4.73; 0 of 4 port registers over
   * - port\_skew/func/slow\_1p08V\_125C/clk\_half
     - pass
     - 0.069645 ns (at most 0.5), sts\_error\_c2p$\_DFF\_PN0\_/CLK at 4.348, mean 4.278; 0 of 17 port registers over
   * - port\_skew/func/slow\_1p08V\_125C/tck
     - pass
     - 0.67889 ns (at most 1.5), tdo\_c2p$\_DFF\_NN0\_/CLK at 1.576, mean 0.8975; 0 of 21 port registers over
   * - slew/func/typ\_1p20V\_25C
     - pass
     - 49.112 ps (at most 150), u\_core.u\_post\_corr.g\_lane[3].u\_lane.low\_q[14]$\_DFF\_P\_/CLK; 0 of 6905 pins over
   * - port\_skew/func/typ\_1p20V\_25C/smp\_clk
     - pass
     - 0.24021 ns (at most 0.6), u\_core.u\_smp\_capture.fall\_a\_q[5]$\_DFF\_NN0\_/CLK at 1.09, mean 0.8494; 0 of 26 port registers over
   * - port\_skew/func/typ\_1p20V\_25C/clk\_core
     - pass
     - 0.10325 ns (at most 0.5), u\_core.u\_post\_corr.g\_lane[1].u\_lane.low\_q[9]$\_DFF\_P\_/CLK at 3.12, mean 3.016; 0 of 4 port registers over
   * - port\_skew/func/typ\_1p20V\_25C/clk\_half
     - pass
     - 0.051297 ns (at most 0.5), sts\_error\_c2p$\_DFF\_PN0\_/CLK at 2.771, mean 2.72; 0 of 17 port registers over
   * - port\_skew/func/typ\_1p20V\_25C/tck
     - pass
     - 0.43197 ns (at most 1.5), tdo\_c2p$\_DFF\_NN0\_/CLK at 1.001, mean 0.5694; 0 of 21 port registers over
   * - port\_skew/func/fast\_1p32V\_m40C/smp\_clk
     - pass
     - 0.13951 ns (at most 0.6), u\_core.u\_smp\_capture.fall\_a\_q[5]$\_DFF\_NN0\_/CLK at 0.7076, mean 0.5681; 0 of 26 port registers over
   * - port\_skew/func/fast\_1p32V\_m40C/clk\_core
     - pass
     - 0.050979 ns (at most 0.5), u\_core.u\_post\_corr.g\_lane[1].u\_lane.low\_q[9]$\_DFF\_P\_/CLK at 2.125, mean 2.074; 0 of 4 port registers over
   * - port\_skew/func/fast\_1p32V\_m40C/clk\_half
     - pass
     - 0.037797 ns (at most 0.5), sts\_error\_c2p$\_DFF\_PN0\_/CLK at 1.87, mean 1.832; 0 of 17 port registers over
   * - port\_skew/func/fast\_1p32V\_m40C/tck
     - pass
     - 0.28435 ns (at most 1.5), tdo\_c2p$\_DFF\_NN0\_/CLK at 0.6581, mean 0.3737; 0 of 21 port registers over
   * - tree/capture
     - pass
     - 6925 clock pins
   * - port\_skew/capture/slow\_1p08V\_125C/smp\_clk
     - pass
     - 0.40086 ns (at most 1.2), u\_core.u\_smp\_capture.fall\_a\_q[5]$\_DFF\_NN0\_/CLK at 1.742, mean 1.341; 0 of 266 port registers over
   * - port\_skew/capture/slow\_1p08V\_125C/clk\_core
     - pass
     - 0.80346 ns (at most 1.2), u\_core.u\_result\_tx.record\_q[53]$\_DFF\_PN0\_/CLK at 3.824, mean 4.628; 0 of 6499 port registers over
   * - port\_skew/capture/slow\_1p08V\_125C/tck
     - pass
     - 0.67889 ns (at most 1.2), tdo\_c2p$\_DFF\_NN0\_/CLK at 1.576, mean 0.8975; 0 of 130 port registers over
   * - slew/capture/typ\_1p20V\_25C
     - pass
     - 49.112 ps (at most 150), u\_core.u\_post\_corr.g\_lane[3].u\_lane.low\_q[14]$\_DFF\_P\_/CLK; 0 of 6905 pins over
   * - port\_skew/capture/typ\_1p20V\_25C/smp\_clk
     - pass
     - 0.24022 ns (at most 1.2), u\_core.u\_smp\_capture.fall\_a\_q[5]$\_DFF\_NN0\_/CLK at 1.09, mean 0.8494; 0 of 266 port registers over
   * - port\_skew/capture/typ\_1p20V\_25C/clk\_core
     - pass
     - 0.5226 ns (at most 1.2), u\_core.u\_result\_tx.record\_q[53]$\_DFF\_PN0\_/CLK at 2.427, mean 2.95; 0 of 6499 port registers over
   * - port\_skew/capture/typ\_1p20V\_25C/tck
     - pass
     - 0.43197 ns (at most 1.2), tdo\_c2p$\_DFF\_NN0\_/CLK at 1.001, mean 0.5694; 0 of 130 port registers over
   * - port\_skew/capture/fast\_1p32V\_m40C/smp\_clk
     - pass
     - 0.13951 ns (at most 1.2), u\_core.u\_smp\_capture.fall\_a\_q[5]$\_DFF\_NN0\_/CLK at 0.7076, mean 0.5681; 0 of 266 port registers over
   * - port\_skew/capture/fast\_1p32V\_m40C/clk\_core
     - pass
     - 0.38685 ns (at most 1.2), u\_core.u\_result\_tx.record\_q[53]$\_DFF\_PN0\_/CLK at 1.639, mean 2.025; 0 of 6499 port registers over
   * - port\_skew/capture/fast\_1p32V\_m40C/tck
     - pass
     - 0.28435 ns (at most 1.2), tdo\_c2p$\_DFF\_NN0\_/CLK at 0.6581, mean 0.3737; 0 of 130 port registers over

.. END FIGURES signoff_clocks

Pin timing
~~~~~~~~~~

The pin budgets (``flow/sdc/budgets_func.sdc``, 10 pF board load on all
outputs) are given at the chip pins, against each clock at its clock pad. The
test modes use the same reference.

.. list-table:: Pin budgets, from the interface specification (Sample bus) and flow/sdc/budgets_func.sdc
   :header-rows: 1
   :widths: 30 20 50

   * - Pins
     - Reference
     - Budget at the pins
   * - ``smp_data[11:0]``, ``smp_frame``
     - launching edge of ``smp_clk``, either edge
     - change 1.0 to 4.0 ns after the edge
   * - ``out_data[7:0]``, ``out_valid``, ``upl_*``, ``sts_*``
     - ``out_clk`` rising
     - receiver setup and board skew up to 7.5 ns, receiver hold 0 ns, so the
       data must trail ``out_clk`` by 0.050 to 8.917 ns
   * - ``tms``, ``tdi``
     - ``tck`` rising
     - arrive 1 to 15 ns after the edge
   * - ``tdo``
     - ``tck`` rising (launched on the falling edge)
     - receiver setup and board up to 15 ns, hold 0 ns

The same sessions time each port group in ``func``:

.. BEGIN FIGURES port_slack (written by scripts/integration_figures.py)

.. list-table:: Port groups as timed, func (ns), release 1.3 (ecc1b08, make signoff THREADS=7)
   :header-rows: 1

   * - Ports
     - Corner
     - Setup slack
     - Worst setup path
     - Hold slack
     - Worst hold path
   * - ``smp_data[11:0], smp_frame``
     - slow
     - +4.227
     - ``smp_data[0]`` to ``u_core.u_smp_capture.fall_a_q[0]$_DFF_NN0_/D``
     - +0.135
     - ``smp_data[7]`` to ``u_core.capture_data[7]$_DFF_PN0_/D``
   * - ``out_data[7:0], out_valid, upl_*, sts_*``
     - slow
     - +4.487
     - ``sts_error_c2p$_DFF_PN0_/Q`` to ``sts_error``
     - +0.797
     - ``out_data_c2p[1]$_DFF_PN0_/Q`` to ``out_data[1]``
   * - ``tms, tdi``
     - slow
     - +33.343
     - ``tdi`` to ``u_core.u_jtag_tap.dr_shift_q[0]$_DFFE_PN0P_/D``
     - +0.662
     - ``tms`` to ``u_core.u_jtag_tap.state_q[13]$_DFF_PN0_/D``
   * - ``tdo``
     - slow
     - +2.834
     - ``tdo_c2p$_DFF_NN0_/Q`` to ``tdo``
     - +30.741
     - ``tdo_c2p$_DFF_NN0_/Q`` to ``tdo``
   * - ``smp_data[11:0], smp_frame``
     - fast
     - +5.216
     - ``smp_data[0]`` to ``u_core.u_smp_capture.fall_a_q[0]$_DFF_NN0_/D``
     - +0.591
     - ``smp_data[5]`` to ``u_core.capture_data[5]$_DFF_PN0_/D``
   * - ``out_data[7:0], out_valid, upl_*, sts_*``
     - fast
     - +7.222
     - ``sts_error_c2p$_DFF_PN0_/Q`` to ``sts_error``
     - +0.074
     - ``out_data_c2p[1]$_DFF_PN0_/Q`` to ``out_data[1]``
   * - ``tms, tdi``
     - fast
     - +34.210
     - ``tdi`` to ``u_core.u_jtag_tap.dr_shift_q[0]$_DFFE_PN0P_/D``
     - +0.821
     - ``tms`` to ``u_core.u_jtag_tap.state_q[13]$_DFF_PN0_/D``
   * - ``tdo``
     - fast
     - +6.824
     - ``tdo_c2p$_DFF_NN0_/Q`` to ``tdo``
     - +27.186
     - ``tdo_c2p$_DFF_NN0_/Q`` to ``tdo``

.. END FIGURES port_slack

The result outputs must trail ``out_clk`` at the pins by the window above. We
measure it as our routed check does, with data and ``out_clk`` both late at the
slow corner and both early at the fast corner:

.. BEGIN FIGURES output_trail (written by scripts/integration_figures.py)

.. list-table:: Outputs after out_clk at the pins (ns), release 1.3 (ecc1b08, make signoff THREADS=7)
   :header-rows: 1

   * - Output
     - Slow, late
     - Fast, early
   * - ``out_data[0]``
     - 1.902
     - 0.331
   * - ``out_data[1]``
     - 1.889
     - 0.329
   * - ``out_data[2]``
     - 2.132
     - 0.367
   * - ``out_data[3]``
     - 2.086
     - 0.364
   * - ``out_data[4]``
     - 1.928
     - 0.336
   * - ``out_data[5]``
     - 2.098
     - 0.362
   * - ``out_data[6]``
     - 2.240
     - 0.384
   * - ``out_data[7]``
     - 2.284
     - 0.391
   * - ``out_valid``
     - 2.452
     - 0.463
   * - ``sts_busy``
     - 2.631
     - 0.470
   * - ``sts_dump``
     - 2.561
     - 0.459
   * - ``sts_error``
     - 3.967
     - 0.821
   * - ``sts_ready``
     - 2.592
     - 0.464
   * - ``upl_chip``
     - 3.263
     - 0.381
   * - ``upl_code``
     - 3.348
     - 0.398
   * - ``upl_epoch``
     - 3.318
     - 0.391
   * - (worst)
     - 3.967 (sts\_error)
     - 0.329 (out\_data[1])

Each output's arrival at its pin less the out\_clk arrival at its pin, both late at slow and both early at fast, as scripts/check\_routed.tcl measures it. The window is 0.050 to 8.917 ns (16.667 ns less 7.5 ns of receiver setup and board skew and 0.25 ns of uncertainty).

.. END FIGURES output_trail

The sessions read the Liberty of ``read_corner_libs``. Where sign-off read
other files, its slacks differ from the sessions', and the table below names
both. The per-mode slacks under `Figures of the run`_ are sign-off's own.

.. BEGIN FIGURES timing_sessions (written by scripts/integration_figures.py)

.. list-table:: Timing sessions of this script against sign-off, func (ns), release 1.3 (ecc1b08, make signoff THREADS=7)
   :header-rows: 1

   * - Corner
     - Standard cells here
     - Setup here
     - Hold here
     - Standard cells at sign-off
     - Setup at sign-off
     - Hold at sign-off
     - Capacitance unit
   * - slow
     - ``/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib``
     - +0.080
     - +0.074
     - ``/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib``
     - +0.080
     - +0.074
     - 1.12
   * - fast
     - ``/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib``
     - +2.736
     - +0.046
     - ``/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib``
     - +2.736
     - +0.046
     - 0.88

Each session reads final.odb, the corner's Liberty (read\_corner\_libs), flow/sdc/func.sdc with the tree built and the sign-off parasitics of the corner. Both time the standard cells with the same Liberty.

.. END FIGURES timing_sessions

Resets
~~~~~~

Resets are asserted asynchronously. ``rst_n`` is released through a two-flop
synchronizer in each of its three domains, and ``trst_n`` acts on the TAP
alone. Both pins are timed as asynchronous inputs in every mode, shift and
capture included, with 8.333 ns from the pin to every synchronizer and flop
they reach and no hold check (``flow/sdc/resets.sdc``). In the test modes the
tester releases them with the clocks stopped.

.. list-table:: Reset release, from the interface specification (Resets) and the RTL
   :header-rows: 1
   :widths: 16 10 34 40

   * - Domain
     - Reset
     - Release
     - Pins and state during and after reset
   * - ``clk_core``
     - ``rst_n``
     - second ``clk_core`` rising edge after ``rst_n`` rises
     - the 512-cycle clear sweep of all ten SRAMs follows, and ``sts_ready``
       rises after it
   * - 60 MHz
     - ``rst_n``
     - second ``clk_half`` rising edge, and ``clk_half`` only starts once the
       core is released
     - ``out_clk`` low while the core is in reset, ``out_valid``,
       ``out_data`` and ``sts_*`` low, uplink park flag set
   * - ``smp_clk``
     - ``rst_n``
     - second ``smp_clk`` rising edge after the core's release, so the
       domain stays in reset while ``clk_core`` is stopped
     - FIFO emptied, sample words dropped, slot 0 is the first slot written
       after release
   * - ``tck``
     - ``trst_n``
     - at the TAP flops without a synchronizer, with ``tms`` high
     - Test-Logic-Reset, IR holds IDCODE, MBIST request dropped, ``tdo`` low

The status pins lag the core state by up to four ``out_clk`` cycles. In
``test_mode`` the synchronizers are bypassed and ``rst_n`` reaches the flops
directly.

Scan test
---------

The test settings are written by the stitch stage into ``scan_modes.txt``:

.. BEGIN FIGURES test_settings (written by scripts/integration_figures.py)

.. list-table:: Test-mode settings (scan_modes.txt), release 1.3 (ecc1b08, make signoff THREADS=7)
   :header-rows: 1

   * - Pin or step
     - Setting
   * - ``test_mode``
     - 1, set while rst\_n is low and held through shift and capture
   * - ``rst_n``
     - low once with test\_mode at 1, then 1 through shift and capture
   * - ``trst_n``
     - 1
   * - ``scan_en``
     - 1 to shift, 0 to capture
   * - ``capture``
     - one clock domain pulsed in each capture cycle, clk\_core, then smp\_clk, then tck
   * - ``clk_core``
     - 40 ns test clock, 50% duty, rising edge at 0 ns
   * - ``smp_clk``
     - the clk\_core waveform
   * - ``tck``
     - the clk\_core waveform
   * - ``scan_in[5:0]``
     - changes 5 ns after the rising edge
   * - ``scan_out[5:0]``
     - strobed before the next rising edge

.. END FIGURES test_settings

``test_mode`` must change only while ``rst_n`` is low. The tester raises it
with ``rst_n`` low, then releases ``rst_n`` and holds it high through shift
and capture. ``trst_n`` stays high. With ``test_mode`` high, ``clk_mux2`` runs
the 60 MHz domain and ``out_clk`` on the ``clk_core`` pin, so those flops shift
and capture with ``clk_core``. In shift all three clock pins carry the one
40 ns test waveform. The ``smp_clk`` and ``tck`` trees are kept short for their
pin timing and arrive well before the ``clk_core`` tree, so a capture of all
domains at once would need several nanoseconds of hold delay on each crossing.
The tester therefore pulses one domain per capture cycle, ``clk_core``, then
``smp_clk``, then ``tck``, which the capture-mode constraints assume.

Each ``scan_out`` pad is driven through an AND gate with ``scan_en``
(``scan_out_gate_<chain>``), so it is low outside shift. The uplink outputs
``upl_code``, ``upl_chip`` and ``upl_epoch`` are held low by ``test_mode``
directly and by the park flag, which ``test_mode`` and ``rst_n`` set. Only a
COMMIT of CONTROL with ``ul_enable`` set, while ``test_mode`` is low, clears
the flag, so no scan state can key the exciter after the test. The other
outputs are not parked. ``out_data``, ``out_valid``, ``sts_*`` and ``tdo``
come from flops in the chains and toggle in shift, and ``out_clk`` runs with
the test clock.

``scan_chains.txt`` lists one element per line as ``chain position instance
clock edge``, position 1 next to ``scan_in``. A lockup latch has ``lockup``
in the edge column, the launching clock, and the position of the flop before
it. The latches are ``sg13g2_dllrq_1`` (``scan_lockup_<chain>_<position>``)
with GATE_N on the launching flop's clock without inversion, so each is open
in the low phase, one at each change of clock domain. Behind a falling-edge
launcher (the TAP's registers at the head of chain 5) the latch passes the
bit in the low phase after the launch and holds it across the next rising
edge. In this file ``clk_half`` is the 60 MHz branch behind ``clk_mux2``,
which is ``clk_core`` in test.

.. BEGIN FIGURES chains (written by scripts/integration_figures.py)

.. list-table:: Scan chains, chain k from scan_in[k] to scan_out[k], release 1.3 (ecc1b08, make signoff THREADS=7)
   :header-rows: 1

   * - Chain
     - Flops
     - Shift clocks
     - Clock groups in order (flops)
     - Lockup latch after flop (launching clock)
     - Head from scan\_in (um)
     - Tail to scan\_out (um)
     - Longest hop (um)
     - First flop
     - Last flop
   * - 0
     - 1,149
     - 1,148
     - smp\_clk fall (13), smp\_clk rise (251), clk\_core (885)
     - 264 (smp\_clk)
     - 1,154
     - 370
     - 426
     - ``u_core.u_smp_capture.fall_a_q[7]$_DFF_NN0_``
     - ``u_core.u_fold_a23.capture_q[0]$_DFF_P_``
   * - 1
     - 1,149
     - 1,149
     - clk\_core (1,074), smp\_clk (2), clk\_half (73)
     - 1,074 (clk\_core) and 1,076 (smp\_clk)
     - 344
     - 845
     - 665
     - ``u_core.u_fold_b23.write1_data_q[19]$_SDFF_PP1_``
     - ``u_core.u_ul_nco.fraction_q[15]$_DFFE_PN0P_``
   * - 2
     - 1,150
     - 1,150
     - clk\_core (1,107), clk\_half (43)
     - 1,107 (clk\_core)
     - 521
     - 867
     - 413
     - ``u_core.u_fold_b19.capture_q[1]$_DFF_P_``
     - ``u_core.u_ul_nco.fraction_q[25]$_DFFE_PN0P_``
   * - 3
     - 1,149
     - 1,149
     - clk\_core (954), clk\_half (184), tck (11)
     - 954 (clk\_core) and 1,138 (clk\_half)
     - 709
     - 1,075
     - 464
     - ``u_core.u_fold_b19.capture_q[16]$_DFF_P_``
     - ``u_core.u_jtag_tap.dr_shift_q[80]$_DFFE_PN0P_``
   * - 4
     - 1,149
     - 1,149
     - clk\_core (838), clk\_half (251), tck (60)
     - 838 (clk\_core) and 1,089 (clk\_half)
     - 1,050
     - 1,039
     - 269
     - ``u_core.u_post_corr.g_lane[1].u_lane.low_q[9]$_DFF_P_``
     - ``u_core.u_jtag_tap.dr_shift_q[44]$_DFFE_PN0P_``
   * - 5
     - 1,149
     - 1,148
     - tck fall (1), tck rise (58), clk\_half (217), clk\_core (873)
     - 59 (tck) and 276 (clk\_half)
     - 2,619
     - 1,142
     - 162
     - ``tdo_c2p$_DFF_NN0_``
     - ``u_core.mbist_status[28]$_DFFE_PN0P_``

6,895 scan flops, 10 lockup latches, 14 synchronizers; scan hops add up to 121,386 um (stitch.rpt, Manhattan, pad pin to flop centre).

.. END FIGURES chains

A chain that holds falling-edge flops begins with them: the channel A capture
flops (``fall_a_q``) and the TAP's ``tdo`` register (``tdo_c2p``), latched
instruction (``ir_q``) and MBIST request (``mbist_request``). They take
``scan_in`` on the falling edge, so their first bit reaches ``scan_out`` one
rising edge early, and a load needs one shift clock fewer than the chain has
flops.

The chains are ordered on the placed database with their pads as fixed ends,
so each chain starts near its ``scan_in`` pad on the north side and ends near
its ``scan_out`` pad on the south side. A falling-edge group must lead its
chain, and it goes whole to the chain whose ``scan_in`` pad is nearest, which
is why the ``tdo`` register heads chain 5 although it sits by the JTAG pads on
the south side. The distances in the table are Manhattan, from the pad pin to
the flop centre (``stitch.rpt``).

``make signoff`` also shifts a pattern through every chain of the final
netlist (``make scan-shift``) and checks that no control output is unknown
through reset and release (``make fourstate``). The script takes the netlist
from each compiled simulation and accepts only ``final.v``.

.. BEGIN FIGURES netlist_sims (written by scripts/integration_figures.py)

.. list-table:: Simulations on the final netlist (build folders scan_shift and fourstate), release 1.3 (ecc1b08, make signoff THREADS=7)
   :header-rows: 1

   * - Simulation
     - Netlist
     - Result
   * - Scan shift through every chain
     - ``build/georgina/final.v``
     - SCAN SHIFT PASSED: six chains of 1149 1149 1150 1149 1149 1149 flops; loaded 1150 cycles, 0 flop mismatches
   * - Control outputs in reset and release
     - ``build/georgina/final.v``
     - FOUR-STATE PASSED: no control output unknown in 640 samples

.. END FIGURES netlist_sims

JTAG and MBIST
--------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary
scan. Capture-IR loads ``0001``, and Test-Logic-Reset selects IDCODE.

.. list-table:: Instructions, from the interface specification (Test access port) and rtl/jtag_tap.sv
   :header-rows: 1
   :widths: 18 10 72

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, 0x2475_2001 (version 0x2, part 0x4752, manufacturer field
       0x000, bit 0 set). Revision A, in releases 1.0 to 1.3, read
       0x1475_2001
   * - MBIST_CTRL
     - 1000
     - 1 bit, the MBIST request level, which Capture-DR loads
   * - MBIST_STATUS
     - 1001
     - 102 bits, captured on Capture-DR, all zeros until done is set
   * - BYPASS
     - 1111
     - 1 bit, also selected by any other code

MBIST runs March C- on all ten macros in parallel at ``clk_core``, 11 x 512 =
5,632 cycles of test, followed by the clear sweep. A production test runs it as
follows:

1. Reset the TAP with ``trst_n`` low (``tms`` high) or five ``tck`` cycles with
   ``tms`` high. ``rst_n`` is high and ``clk_core`` runs.
2. Optionally read IDCODE and compare with 0x2475_2001 (0x1475_2001 on
   release 1.3's revision A).
3. Load MBIST_CTRL and shift a 1. The falling edge of ``tck`` in Update-DR
   raises the request; ``tck`` may stop low after that edge.
4. With ``run`` clear, wait for ``sts_busy`` to fall and ``sts_ready`` to rise,
   or read MBIST_STATUS until bit 0 is set. Keep ``tck`` running, because done
   reaches the TAP through a two-flop synchronizer. Do not pass through
   Test-Logic-Reset, which drops the request and ends the test without setting
   done.
5. Load MBIST_STATUS and shift out 102 bits. The memories pass when bit 0
   (done) is 1 and bit 1 (any failure) is 0.
6. Load MBIST_CTRL and shift a 0. The request is a level, so this is needed
   before the next test.

MBIST abandons any integration in progress, and the chip starts again from the
clear sweep. A core reset while the request is set runs MBIST again after the
sweep that follows the reset.

.. list-table:: MBIST_STATUS, bit 0 shifted out first, from the interface specification (Test access port) and the RTL
   :header-rows: 1
   :widths: 14 16 16 16 38

   * - Macro
     - Instance
     - Address bits
     - Fail flag
     - Words
   * - (all)
     -
     - bit 0 done
     - bit 1 any
     -
   * - A7
     - ``u_fold_a7``
     - 2 to 10
     - 11
     - 256, bit 10 reads 0
   * - A11
     - ``u_fold_a11``
     - 12 to 20
     - 21
     - 256, bit 20 reads 0
   * - A15
     - ``u_fold_a15``
     - 22 to 30
     - 31
     - 256, bit 30 reads 0
   * - A19
     - ``u_fold_a19``
     - 32 to 40
     - 41
     - 512
   * - A23
     - ``u_fold_a23``
     - 42 to 50
     - 51
     - 512
   * - B7
     - ``u_fold_b7``
     - 52 to 60
     - 61
     - 256, bit 60 reads 0
   * - B11
     - ``u_fold_b11``
     - 62 to 70
     - 71
     - 256, bit 70 reads 0
   * - B15
     - ``u_fold_b15``
     - 72 to 80
     - 81
     - 256, bit 80 reads 0
   * - B19
     - ``u_fold_b19``
     - 82 to 90
     - 91
     - 512
   * - B23
     - ``u_fold_b23``
     - 92 to 100
     - 101
     - 512

The address field holds the first failing address of its macro, least
significant bit first, and is zero when the flag is clear. The first failing
address is that of the earliest read, in time, that returned a wrong word.
Each macro is ``u_core.<instance>.u_ram.g_macro.u_macro``.

Sign-off runs the bench over JTAG on the final netlist (``test=mbist``), from
four initial register states. The MBIST cycle count is the length of the
``sts_busy`` pulse of the full pass, in core cycles, and covers the test and the
clear sweep.

.. BEGIN FIGURES mbist (written by scripts/integration_figures.py)

.. list-table:: MBIST over JTAG on the final netlist (gatesim/final, test=mbist), release 1.3 (ecc1b08, make signoff THREADS=7)
   :header-rows: 1

   * - Start state
     - MBIST cycles (sts\_busy high)
     - us at the bench period
     - Checks passed
     - Failed
     - Verdict
   * - ones
     - 6,160
     - 51.3
     - 15
     - 0
     - BENCH PASS
   * - seed1
     - 6,160
     - 51.3
     - 15
     - 0
     - BENCH PASS
   * - seed2
     - 6,160
     - 51.3
     - 15
     - 0
     - BENCH PASS
   * - seed3
     - 6,160
     - 51.3
     - 15
     - 0
     - BENCH PASS

Netlist build/signoff/georgina-georgina/layout/final.v; sign-off gatesim final/test=mbist: pass, passes from seed1, seed2, seed3, ones. RTL bench: 6,160 to 6,160 cycles (goal item: 6160 (at most 20000)).

.. END FIGURES mbist

The bench checks, in this order:

.. BEGIN FIGURES mbist_checks (written by scripts/integration_figures.py)

.. list-table:: Checks of the MBIST-over-JTAG bench, in order, release 1.3 (ecc1b08, make signoff THREADS=7)
   :header-rows: 1

   * - No.
     - Check
   * - 1
     - IDCODE 0x14752001 after power-up
   * - 2
     - one-bit bypass with BYPASS
   * - 3
     - one-bit bypass with unused code 0110
   * - 4
     - IDCODE 0x14752001 with IDCODE loaded
   * - 5
     - IDCODE read through Pause-DR
   * - 6
     - one-bit bypass after an instruction loaded through Pause-IR
   * - 7
     - mbist: full pass in 6160 core cycles
   * - 8
     - mbist: MBIST\_STATUS done, every macro clean
   * - 9
     - mbist: request in the clear sweep ran after it and passed
   * - 10
     - mbist: twelve start phases, the last during a dump
   * - 11
     - mbist: no record from integrations cut by MBIST
   * - 12
     - IDCODE 0x14752001 after trst\_n ended MBIST
   * - 13
     - mbist: done clear after trst\_n ended the test
   * - 14
     - first integration after MBIST, A: record 0 matches 1024 samples of 613 at chip 0 bin 0, UL 0
   * - 15
     - first integration after MBIST, B: record 1 matches 1024 samples of -277 at chip 0 bin 0, UL 0

.. END FIGURES mbist_checks

A second run injects a coupling fault into one macro and checks the flag and
the address that MBIST_STATUS reports for it (macros are counted from 0 in the
order of the status table):

.. BEGIN FIGURES mbist_fault (written by scripts/integration_figures.py)

.. list-table:: MBIST with an injected fault on the final netlist, release 1.3 (ecc1b08, make signoff THREADS=7)
   :header-rows: 1

   * - Start state
     - Fault
     - Reported
     - Verdict
   * - ones
     - fault\_macro=u\_fold\_b23, fault\_kind=coupling, fault\_addr=5, fault\_victim=6, fault\_bit=17
     - macro 9 reported at address 6
     - BENCH PASS
   * - seed1
     - fault\_macro=u\_fold\_b23, fault\_kind=coupling, fault\_addr=5, fault\_victim=6, fault\_bit=17
     - macro 9 reported at address 6
     - BENCH PASS
   * - seed2
     - fault\_macro=u\_fold\_b23, fault\_kind=coupling, fault\_addr=5, fault\_victim=6, fault\_bit=17
     - macro 9 reported at address 6
     - BENCH PASS
   * - seed3
     - fault\_macro=u\_fold\_b23, fault\_kind=coupling, fault\_addr=5, fault\_victim=6, fault\_bit=17
     - macro 9 reported at address 6
     - BENCH PASS

.. END FIGURES mbist_fault

Process-monitor keep-out
------------------------

The process monitor goes into a square keep-out at the northeast corner of the
core. Its side is a fifth of the core width, rounded up to whole sites, so its
west edge lies on the site grid and the rows that reach into it end on that
edge. The core origin in the die is the depth of the seal ring and bond pad,
of the pad cell and of the clearance that holds the core ring, rounded up to
the site width in x and to the row height in y. Every coordinate that the
floorplan sets is on the 5 nm grid.

.. BEGIN FIGURES keepout (written by scripts/integration_figures.py)

.. list-table:: Process-monitor keep-out, release 1.3 (ecc1b08, make signoff THREADS=7)
   :header-rows: 1

   * - Item
     - Value
   * - Side
     - 0.2 x 1,928.64 = 385.728 um, rounded up to 804 sites of 0.48 um = 385.92 um
   * - Core origin in the die
     - (380.16, 381.78) um = 140 + 180 + 60 um rounded up to a site (0.48 um) in x and a row (3.78 um) in y
   * - Core coordinates
     - x 1,542.72 to 1,928.64 um, y 1,488.96 to 1,874.88 um
   * - Die coordinates
     - x 1,922.88 to 2,308.80 um, y 1,870.74 to 2,256.66 um
   * - Blockages in final.def
     - placement, and routing on Metal1, Metal2, Metal3, Metal4, Metal5
   * - Macros reaching it
     - none of the 10
   * - Pads alongside
     - E16 out\_data[7] (28 of 80 um), E17 IOVDD (80 of 80 um), E18 VDD (80 of 80 um), E19 IOVSS (80 of 80 um), N14 VSS (46 of 80 um)

.. END FIGURES keepout

The standard-cell rows and their rails stop at the keep-out. The TopMetal1 and
TopMetal2 straps cross it, and the core ring runs just outside it. In
``final.gds`` it holds fill only (Activ, GatPoly and metal squares), which must
be cleared where the monitor is placed. Note that ``georgina.lef`` carries one
obstruction over the ring and core on every layer from Metal1 to TopMetal2, so
the keep-out is not open in the abstract, and the monitor has to be merged into
the layout itself.

The floorplan settings that the build was made with:

.. BEGIN FIGURES floorplan_settings (written by scripts/integration_figures.py)

.. list-table:: Floorplan settings of the build (floorplan.key, flow/config.mk), release 1.3 (ecc1b08, make signoff THREADS=7)
   :header-rows: 1

   * - Setting
     - Value
   * - ``CORE_UTILIZATION``
     - 0.52
   * - ``CORE_ASPECT``
     - 0.97
   * - ``PAD_TO_CORE``
     - 60
   * - ``MACRO_HALO``
     - 40
   * - ``MACRO_CORRIDOR``
     - 80
   * - ``FENCE_STRIP_ROWS``
     - 8
   * - ``FENCE_BLOCK_SHARE``
     - 0.45
   * - ``FLOW_SDC``
     - flow/sdc/flow.sdc

.. END FIGURES floorplan_settings

Hand-off views
--------------

``make views`` writes ``views`` in the build folder in one OpenROAD session per
corner and needs ``final.gds``, which ``make gds`` writes with the kit's seal
ring and our fill. The LEF, netlist and SDC come from the slow session.

.. BEGIN FIGURES views (written by scripts/integration_figures.py)

.. list-table:: Hand-off views (build folder views, and final.gds), release 1.3 (ecc1b08, make signoff THREADS=7)
   :header-rows: 1

   * - File
     - Size
     - Corner or mode
     - Content
   * - ``georgina.lef``
     - 10.0 KiB
     - none
     - abstract, 2,688.96 x 2,638.44 um, 56 pins (4 supply)
   * - ``georgina.v``
     - 9.9 MiB
     - none
     - netlist of module georgina, 24 ports of 52 bits, no supply ports
   * - ``georgina.sdc``
     - 19.2 KiB
     - func
     - constraints, 6 clocks
   * - ``georgina_slow.lib``
     - 28.1 KiB
     - slow\_1p08V\_125C, func
     - timing model georgina\_slow, 1.08 V, 125 C
   * - ``georgina_typ.lib``
     - 28.1 KiB
     - typ\_1p20V\_25C, func
     - timing model georgina\_typ, 1.20 V, 25 C
   * - ``georgina_fast.lib``
     - 28.1 KiB
     - fast\_1p32V\_m40C, func
     - timing model georgina\_fast, 1.32 V, -40 C
   * - ``georgina_slow.spef``
     - 54.3 MiB
     - slow\_1p08V\_125C
     - parasitics, capacitance unit 1.12 pF
   * - ``georgina_typ.spef``
     - 54.3 MiB
     - typ\_1p20V\_25C
     - parasitics, capacitance unit 1 pF
   * - ``georgina_fast.spef``
     - 54.3 MiB
     - fast\_1p32V\_m40C
     - parasitics, capacitance unit 0.88 pF
   * - ``scan_chains.txt``
     - 422.7 KiB
     - shift
     - same as the build's
   * - ``scan_modes.txt``
     - 976 B
     - shift, capture
     - same as the build's
   * - ``final.gds``
     - 110.3 MiB
     - none
     - layout with seal ring and fill, the one that sign-off read

.. END FIGURES views

The views are:

- ``georgina.lef``, the abstract, with the signal pins and the four supply nets
  on the TopMetal2 bond pads;
- ``georgina.v``, the final netlist with scan chains, lockup latches and fill
  cells, and no supply ports;
- ``georgina.sdc``, the constraints as read from ``flow/sdc/func.sdc``;
- ``georgina_<corner>.lib``, the timing model of the block in ``func``. The
  fast one uses the SRAM views at -55 C, which stand in for -40 C;
- ``georgina_<corner>.spef``, the parasitics of the final database, each
  extracted with ``IHP_rcx_patterns.rules`` at its one process corner. The
  capacitance unit is 1.12 (slow), 1 (typical) or 0.88 (fast) times the
  nominal, as sign-off takes them, and the resistance is the same in all three;
- ``scan_chains.txt`` and ``scan_modes.txt``, the chain order and the test
  settings;
- ``final.gds`` in the build folder, the layout with seal ring and fill.

The views carry the ``func`` constraints only. The test modes are constrained
by ``flow/sdc/shift.sdc`` and ``flow/sdc/capture.sdc``, and MBIST and JTAG by
``flow/sdc/mbist.sdc`` and ``flow/sdc/jtag.sdc``. Port budgets count from the
clock pad, ``rst_n`` and ``trst_n`` are asynchronous inputs in shift and
capture as well, and the clocks are propagated once the tree is built.

The netlist holds cells that the flow adds and names, which an integrator will
see:

- Every driven SRAM input has a buffer of its own (``sg13g2_buf_2``, named
  ``sram_input_<n>``) placed beside the pin, so the macro pin hangs on
  ``sram_input_<n>_net``, and an antenna diode (``sram_diode_<n>``) sits on
  each of those nets.
- The named cells of each fold unit (its registers, collar and SRAM input
  buffers) lie in an exclusive region (``fold_<unit>``) on the pin side of the
  unit's macro, which no other cell may enter. The region is a strip along the
  pins, ``FENCE_STRIP_ROWS`` rows deep and as wide as the macro, and a block of
  ``FENCE_BLOCK_SHARE`` of the macro width beyond it. The unit's combinational
  logic and the SRAM diodes are placed outside the region.
- ``scan_en`` reaches its loads through a balanced buffer tree
  (``scan_en_tree_<level>_<n>``), from ``sg13g2_buf_2`` at the leaves to
  ``sg13g2_buf_16`` at the root.
- A clock gate whose output net runs further than one leaf cluster (60 um)
  drives it through an ``sg13g2_buf_16`` (``clock_gate_out_<n>``), and a
  register that the tree builder hangs straight on a trunk gets a leaf buffer
  of its own (``clock_lone_<n>``).

.. BEGIN FIGURES netlist_cells (written by scripts/integration_figures.py)

.. list-table:: Named cells of the flow in the final netlist (final.def), release 1.3 (ecc1b08, make signoff THREADS=7)
   :header-rows: 1

   * - Group
     - Instances
     - Count
     - Cells
   * - SRAM input buffers
     - ``sram_input_<n>``
     - 1,086
     - sg13g2\_buf\_2 (1,086)
   * - Antenna diodes on the SRAM input nets
     - ``sram_diode_<n>``
     - 1,086
     - sg13g2\_antennanp (1,086)
   * - scan\_en tree
     - ``scan_en_tree_<n>_<n>``
     - 994
     - sg13g2\_buf\_16 (2), sg13g2\_buf\_2 (869), sg13g2\_buf\_4 (109), sg13g2\_buf\_8 (14); 4 levels
   * - Clock gate output buffers
     - ``clock_gate_out_<n>``
     - 1
     - sg13g2\_buf\_16 (1)
   * - Leaf buffers of lone trunk sinks
     - ``clock_lone_<n>``
     - 45
     - sg13g2\_buf\_4 (45)
   * - Lockup latches and their ties
     - ``scan_lockup_<n>_<n>[_tie]``
     - 20
     - sg13g2\_dllrq\_1 (10), sg13g2\_tiehi (10)
   * - scan\_out gates
     - ``scan_out_gate_<n>``
     - 6
     - sg13g2\_and2\_1 (6)
   * - Fold-unit regions
     - ``fold_<unit>``
     - 10
     - regions of type FENCE in final.def

.. END FIGURES netlist_cells

Figures of the run
------------------

The power comes from the activity of the ``test=workload`` bench on the final
database with typical parasitics, within sign-off's power window. The tables
below are release 1.3's, whose workload case folded about 70% of its slots
and had no window, so they do not show the drop limit's condition. The drop
analysis leaves out the current of the pad cells.

.. BEGIN FIGURES power (written by scripts/integration_figures.py)

.. list-table:: Power on the workload (mW), release 1.3 (ecc1b08, make signoff THREADS=7)
   :header-rows: 1

   * - Part
     - Power
     - Share
   * - Total
     - 92.93
     - 100.0%
   * - Standard cells, clock tree
     - 37.49
     - 40.3%
   * - Standard cells, sequential
     - 31.01
     - 33.4%
   * - Standard cells, combinational
     - 6.73
     - 7.2%
   * - SRAM macros
     - 7.27
     - 7.8%
   * - Pad cells
     - 10.42
     - 11.2%
   * - Internal
     - 67.324
     - 72.4%
   * - Switching
     - 25.585
     - 27.5%
   * - Leakage
     - 0.016
     - 0.0%

Activity of test=workload (398.3 us), mode func, corner typ\_1p20V\_25C. Annotated pins: 100 % (at least 95), of 183265 pins. 136,522 instances in power/instances.tsv add up to 92.93 mW.

Sign-off note: activity comes from a run without cell delays, so glitch power is left out

.. END FIGURES power

.. BEGIN FIGURES drop (written by scripts/integration_figures.py)

.. list-table:: Static drop per rail, release 1.3 (ecc1b08, make signoff THREADS=7)
   :header-rows: 1

   * - Net
     - Status
     - Worst drop (mV)
     - Drop
     - Limit
     - Worst at (um)
     - Power analysed (mW)
   * - VSS
     - pass
     - 10.1
     - 0.844%
     - 1.6%
     - ``clkload13`` at (933.36, 872.79)
     - 82.5
   * - VDD
     - pass
     - 12.9
     - 1.072%
     - 1.6%
     - ``clkbuf_7_61_0_clk_core_p2c_regs`` at (1297.68, 1556.85)
     - 82.5

Sign-off note: the pads' own current is left out

Sign-off note: not analysed, since they feed no logic cell or macro: IOVDD, IOVSS

Sign-off note: static, with ideal supplies: VSS over its 6 pin shapes on TopMetal2, at pads; VDD over its 6 pin shapes on TopMetal2, at pads

.. END FIGURES drop

Sign-off times every mode at the three corners:

.. BEGIN FIGURES slack (written by scripts/integration_figures.py)

.. list-table:: Worst setup and hold slack by mode and corner (ns), release 1.3 (ecc1b08, make signoff THREADS=7)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow\_1p08V\_125C
     - +0.080
     - +0.074
   * - func
     - typ\_1p20V\_25C
     - +2.121
     - +0.069
   * - func
     - fast\_1p32V\_m40C
     - +2.736
     - +0.046
   * - shift
     - slow\_1p08V\_125C
     - +2.062
     - +0.074
   * - shift
     - typ\_1p20V\_25C
     - +4.536
     - +0.069
   * - shift
     - fast\_1p32V\_m40C
     - +5.964
     - +0.046
   * - capture
     - slow\_1p08V\_125C
     - +2.062
     - +0.074
   * - capture
     - typ\_1p20V\_25C
     - +4.536
     - +0.069
   * - capture
     - fast\_1p32V\_m40C
     - +5.964
     - +0.046
   * - mbist
     - slow\_1p08V\_125C
     - +0.080
     - +0.074
   * - mbist
     - typ\_1p20V\_25C
     - +2.121
     - +0.069
   * - mbist
     - fast\_1p32V\_m40C
     - +2.736
     - +0.046
   * - jtag
     - slow\_1p08V\_125C
     - +0.080
     - +0.074
   * - jtag
     - typ\_1p20V\_25C
     - +2.121
     - +0.069
   * - jtag
     - fast\_1p32V\_m40C
     - +2.736
     - +0.046

.. END FIGURES slack

.. BEGIN FIGURES drc_lvs (written by scripts/integration_figures.py)

.. list-table:: DRC, LVS and antenna verdicts, release 1.3 (ecc1b08, make signoff THREADS=7)
   :header-rows: 1

   * - Check
     - Status
     - Result
   * - DRC
     - pass
     - 0 markers; ran 863 KLayout rules, density; 2655.4 s
   * - LVS
     - pass
     - compared 136522 instances, 54763 nets and 56 ports
   * - Antenna
     - pass
     - 0 nets break an antenna rule
   * - GDS against database (gds/wires)
     - pass
     - 0 shapes of the database are missing from the GDS
   * - GDS against database (gds/cells)
     - pass
     - 0 cells differ between the GDS and the database

DRC: black boxes, not checked inside: RM\_IHPSG13\_2P\_256x32\_c2\_bm\_bist, RM\_IHPSG13\_2P\_512x32\_c2\_bm\_bist, bondpad\_70x70, sg13g2\_Corner, sg13g2\_Filler1000, sg13g2\_Filler10000, sg13g2\_Filler200, sg13g2\_Filler2000, sg13g2\_Filler400, sg13g2\_Filler4000, sg13g2\_IOPadIOVdd, sg13g2\_IOPadIOVss, sg13g2\_IOPadIn, sg13g2\_IOPadOut16mA, sg13g2\_IOPadOut30mA, sg13g2\_IOPadVdd, sg13g2\_IOPadVss (the kit's)

DRC: not counted: 1019 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR\_M2, Pad.fR\_M3, Pad.fR\_M4, Pad.fR\_M5, Pad.fR\_TM1, Pad.fR\_TM2)

Antenna: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of bondpad\_70x70, sg13g2\_IOPadOut30mA, sg13g2\_IOPadOut16mA

.. END FIGURES drc_lvs

Spare cells
-----------

Thirty clusters of spare cells stand on a grid of 6 columns by 5 rows over the
standard-cell area, each cluster placed at the free spot nearest its grid
point, outside the process-monitor keep-out, the fold-unit fences and the
macros' halos. A metal-only change reconnects them (``make metal-eco``, with
the edits in ``ECO_FILE``).

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a cluster
     - In all
   * - Inverter
     - ``sg13g2_inv_2``
     - 2
     - 60
   * - Buffer
     - ``sg13g2_buf_2``
     - 2
     - 60
   * - NAND2
     - ``sg13g2_nand2_1``
     - 3
     - 90
   * - NOR2
     - ``sg13g2_nor2_1``
     - 2
     - 60
   * - MUX2
     - ``sg13g2_mux2_1``
     - 1
     - 30
   * - AOI21
     - ``sg13g2_a21oi_1``
     - 1
     - 30
   * - OAI21
     - ``sg13g2_o21ai_1``
     - 1
     - 30
   * - Scan flop
     - ``sg13g2_sdfrbpq_1``
     - 2
     - 60

The 420 spares are named ``spare_<column>_<row>_<kind><index>``, and each input
is tied low through its own ``sg13g2_tielo``. The flops' clock pins are tied
low too and stay out of the scan chains. Gates and ties are dont_touch until
the fill stage.

Revision B in release 1.3
-------------------------

From release 2.0 on, revision B is the design and this note describes it. In
release 1.3, revision B was release 1.1's layout with a functional ECO, built
by the same ``make signoff`` as revision A (``runs/eco-revb.rst``). Pads, pin shapes and
order, outline, clock tree and the place of every revision A cell are
unchanged, which sign-off's frozen check confirms against revision A's final
database. The differences at the pins, stated in the interface specification
(Status pins, Test access port):

- IDCODE reads 0x2475_2001 (version 0x2). A production test compares IDCODE
  with 0x1475_2001 or 0x2475_2001 and so tells the revisions apart.
- The error flag (``sts_error`` and the status error bit) is also set in the
  core cycle in which a channel's dump begins, when that channel's record
  reports a clamp (flags bits 0 to 4 not all zero). A STATUS_CLEAR in the same
  cycle leaves it set; reset and MBIST entry behave as in revision A.

Everything else in this note holds for both revisions: pad map, supplies,
clocks, pin timing budgets, resets, scan chains (revision B adds no register,
and its chain list is revision A's), JTAG and MBIST.

Revision B's views are written by the same scripts into
``build/revb/georgina/views`` (LEF, netlist, SDC, and Liberty and SPEF for
each corner), and its GDS is ``build/revb/georgina/final.gds``. The LEF
abstract is revision A's in outline and pins.

.. list-table:: Revision B, release 1.3 (ecc1b08, make signoff THREADS=7)
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Revision A
     - Revision B
   * - Sign-off verdict
     - SIGNOFF OPEN, 28 passed, open: routing
     - SIGNOFF OPEN, 28 passed, open: equiv, routing
   * - Setup slack, ``func``, slow
     - +0.080 ns
     - +0.070 ns
   * - Setup slack, ``func``, fast
     - +2.736 ns
     - +2.750 ns
   * - Hold slack, worst mode and corner (fast)
     - +0.046 ns
     - +0.046 ns
   * - Hold slack, ``func``, slow
     - +0.074 ns
     - +0.075 ns
   * - Setup slack, ``shift`` and ``capture``, slow
     - +2.062 ns
     - +2.019 ns
   * - Power on the workload
     - 92.93 mW
     - 92.94 mW
   * - Static drop on VDD
     - 1.07%
     - 1.07%
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
   * - Signal wire
     - 3.390 m
     - 3.405 m
   * - Cells added, removed, resized, moved
     - none
     - 102, 7, 0, 0
   * - Nets routed again
     - none
     - 344
   * - IDCODE
     - 0x1475_2001
     - 0x2475_2001

Revision B's own checks on its final netlist passed in the same run: routed
(``check-routed``), the shift simulation through the six chains and the
four-state simulation. Sign-off's equiv check leaves 7 registers of the
record checksum undecided on revision B (a tool row in ``signoff/pending``);
the layout keeps revision A's logic for them, and ``make revb-cone-equiv``
proves the next states of all 8 checksum registers in the final netlist equal
to the patched synthesis on decision diagrams, in the same run.

Open at hand-off
----------------

.. BEGIN FIGURES signoff_open (written by scripts/integration_figures.py)

.. list-table:: Sign-off checks not passed, release 1.3 (ecc1b08, make signoff THREADS=7)
   :header-rows: 1

   * - Check
     - Status
     - Item
   * - routing
     - open
     - top\_layer: 52 nets above Metal5: clk\_core on TopMetal2 at 105.000 2093.000 um, out\_clk on TopMetal2 at 2583.000 1499.000 um, out\_data[0] on TopMetal2 at 2583.000 1139.000 um, out\_data[1] on TopMetal2 at 2583.000 1229.000 um, out\_data[2] on TopMetal2 at 2583.000 1319.000 um and 47 more

Not applicable: frozen, rebuilt, levels, faults, record. Not run: none.

.. END FIGURES signoff_open

When the ``top_layer`` item of the routing check is open, it counts the bond
pads' TopMetal2 port pins as nets above Metal5 and is a tool row. Our routed
check (``make check-routed``) finds instead whether every signal and clock wire
lies on Metal1 to Metal5.

Not checked
-----------

.. list-table:: Not checked in run |run|
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Reason
   * - Drop on IOVDD and IOVSS, and the current of the pad cells on VDD and VSS
     - the analysis covers the supplies that feed logic and macros
   * - Dynamic drop
     - the drop is analysed static, with ideal supplies at the pads
   * - Glitch power
     - the activity comes from a simulation without cell delays
   * - Antenna at the inputs of ``bondpad_70x70``, ``sg13g2_IOPadOut30mA`` and
       ``sg13g2_IOPadOut16mA``
     - the LEF of the kit has no ANTENNAGATEAREA for them, so the router does
       not check them. The strict antenna deck (``make antenna-strict``) reads
       the layout, but its result is not part of the build and sign-off
       folders that this note is made from
   * - DRC and LVS inside the SRAM, pad, corner, filler and bond pad cells
     - they are checked as black boxes, and the markers where a bond pad meets
       its I/O cell are not counted (see the DRC notes under `Figures of the
       run`_)
   * - Slew and load at the 24 board-facing output pads
     - the 10 pF board load is above the Liberty limit of the pads (about
       2.6 pF), though inside their delay tables, so only delay is judged
   * - RC corners in the SPEF views
     - ``flow/views.tcl`` extracts one process corner for all three views and
       scales only their capacitance (1.12 and 0.88), so the resistance is
       the same in every corner
   * - Clock latency, port slack and output trail at the typical corner and in
       the test modes
     - the sessions of this note time ``func`` at the slow and fast corners
       only. Sign-off's worst slack per mode and corner is under `Figures of
       the run`_
   * - Gate-level simulation with cell and wire delays
     - the simulations on the final netlist run without delays, so MBIST over
       JTAG, the scan shift and the reset behaviour are checked for function,
       and their timing by static analysis only
   * - Scan patterns and fault coverage
     - the flow has no pattern generator, so the final netlist is checked by
       the shift simulation and by capture-mode timing only
   * - Process monitor
     - it is not part of this block, only its keep-out
