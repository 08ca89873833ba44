Release 1.0
===========

Release 1.0 is commit 0871255. Its layout is pnr5 (``runs/pnr5-signoff.rst``):
``make signoff`` on a clean checkout built every stage from efbb8bf, and the
own checks and the sign-off run ran at 0871255, which changes only
``scripts/check_routed.tcl``. Later commits add records and documents only.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Run
     - Verdict
     - Open or failed
   * - ``signoff run signoff/georgina.toml -D build=build/georgina --record``
       (pnr5's sign-off run)
     - SIGNOFF FAIL
     - drc, on pnr3's pending row only; open: routing, slack, clocks, electrical
   * - ``signoff run signoff/georgina.toml -D build=build/georgina --release``
       on the same build, at 0871255
     - SIGNOFF FAIL
     - routing, drc, slack, clocks, electrical, record

The release run applies the release bars, under which an open item fails. It
ran beside pnr5's own sign-off run, so it saw the checkout of 0871255 as it
was: the pending list still held the drc row of pnr3, and ``runs/signoff.csv``
still held pnr3's figures. Its drc check therefore failed only on that stale
row (0 DRC markers, 591 KLayout rules with density), and its record check on
five figures that moved since pnr3 (cell area, excepted endpoints, power,
setup slack and wire length). Both were brought up to date after the runs. The
extra rules of the kit's DRC are not run in a release of over 10,000 cells.

Figures
-------

Both runs read the same build. From the release run's report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup, any mode (capture, slow)
     - -18.51 ns
   * - Worst setup in ``func`` (slow)
     - -5.24 ns
   * - Worst hold (capture, fast)
     - -0.132 ns
   * - Clock latency and skew, ``clk_core`` at slow
     - 5.01 ns, 3.00 ns
   * - Port-register skew, worst
     - 1.82 ns
   * - Clock slew at typical, worst
     - 205 ps
   * - Power on the workload
     - 92.98 mW
   * - Static drop, VDD and VSS
     - 1.081% and 0.847%
   * - DRC markers, router markers
     - 0 and 0
   * - Logic cells, registers
     - 38,306 and 6,895
   * - Wire
     - 3.49 m
   * - Coverage
     - 99.0% of lines, 98.5% of branches
   * - Mutants
     - 26 of 30, 18 of 20 control
   * - Bench
     - 0 samples lost, dump 5,974 cycles, MBIST 6,160 cycles

The design is not signed off. The open items and their causes stand in
``signoff/pending`` and in the README.
