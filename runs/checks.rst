Project checks seen failing
===========================

Each check that the project writes was run once on a bad input, and failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - placement stage, supply pins (``flow/place.tcl``)
     - run1's placed database without the final ``global_connect``
     - ``unconnected supply pins: rebuffer10989/VDD rebuffer10989/VSS ...``
   * - placement stage, constraint names (``Makefile``)
     - the flow SDC plus ``set_false_path -to [get_pins no_such_cell/D]``
     - ``[WARNING STA-0363] pin 'no_such_cell/D' not found.``
   * - ``make check-floorplan-selftest`` on run6
     - a macro turned R90, the keep-out blockage removed, signal layers up
       to TopMetal1
     - ``FAIL macro ... is R90``, ``FAIL keep-out ... has no hard placement
       blockage``, ``FAIL signal routing layers Metal2-TopMetal1``
   * - ``model/gen_cases.py --check``
     - one hand-edited line of a generated expect file
     - exit 1, naming the file
   * - ``model/test_model.py --inject NAME``
     - a bad input for each of the six self-checks
     - FAIL for each
   * - ``test=config`` on a copy of the RTL whose fine-delay divisor has its
       last bit stuck at 1
     - that copy
     - ``record 3 fields disagree: d 0, I and Q give 1``
   * - ``test=hazard`` on the RTL before the boundary fix in ``post_corr``
     - that RTL
     - ``record 9: peak 7 is 567552757, expected 105216``

   * - ``make check-scan-selftest`` on pnr3's stitched database
     - a lockup latch bypassed and a synchronizer split across chains
     - ``FAIL chain 5 changes from clk_core to clk_half at ... without a
       lockup latch``, ``FAIL chain 3 leaves synchronizer first stage ...``
   * - ``make check-routed-selftest`` on pnr3's final database
     - 25 mm spurs on the scan_out nets, a 10 um TopMetal1 piece on one of
       them, a 3 ns SRAM clock target, impossible output limits, and a copy
       without any signal wire
     - ``FAIL scan nets ... (13.39%) ... 5% or more``, ``FAIL 1 signal or
       clock nets have wire above Metal5: scan_out_gate_0_X``, ``FAIL 10 SRAM
       clocks ... target 3.00``, ``FAIL 16 result outputs trail out_clk ...
       limit 0.010 ns`` and ``... limit 5.000 ns``, ``FAIL no detailed
       routing in the database``
   * - placement stage, unconstrained endpoints
     - the flow SDC without the sample inputs' input delays
     - ``unconstrained endpoints: {u_core.capture_data[0]$_DFF_PN0_/D} ...``

The unconstrained-endpoint check passes over the open SCD pins of the
unstitched scan flops and the forwarded clock's port, and stops on any other
endpoint.
