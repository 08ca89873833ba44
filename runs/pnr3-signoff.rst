Sign-off run of the first full pass
===================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean checkout with
an empty build folder. The flow stages were built from commit 1e4e3d0, and
the checkout was brought forward to f8cec62 before the GDS stage, so the fill
and the bench are those of f8cec62 (the commits between them change only the
bench, the fill, a picture target, the documents and the pending list). The flow took 73 minutes
from synthesis to the hand-off views at eight threads, and the sign-off run
59 minutes more, 58 of them in the DRC decks. Every stage report up to the GDS equals
pnr3's, ECO round included (``runs/pnr3.rst``), and only the fill of the GDS
differs. ``runs/signoff.csv`` is
the figure record that this run wrote.

The project's own checks ran first, all on the final database and netlist:

::

    CHECK FLOORPLAN PASSED                 (placed and stitched databases)
    ok   six scan chains of 1149 1149 1150 1149 1149 1149 flops, 9 lockup latches at their clock changes
    ok   signal and clock wires on Metal1 to Metal5 only
    ok   scan nets 112.9 mm of 2784.4 mm routed signal wire (4.05%), 7226 nets, 6900 shared with functional loads, under 5%
    ok   10 SRAM clocks 0.346 to 0.648 ns ahead of the clk_core mean, target 0.50 +-0.25 ns
    ok   16 result outputs trail out_clk by at most 3.494 ns (sts_dump) at the slow corner, limit 8.917 ns
    ok   16 result outputs trail out_clk by at least 0.398 ns (upl_epoch) at the fast corner, limit 0.050 ns
    SCAN SHIFT PASSED: six chains of 1149 1149 1150 1149 1149 1149 flops
    FOUR-STATE PASSED: no control output unknown in 640 samples

Sign-off, check by check:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first miss
   * - lock
     - pass (2 of 2)
     - 
   * - design
     - pass (14 of 14)
     - 
   * - bench
     - pass (17 of 17)
     - samples lost 0, dump 5,974 cycles, MBIST 6,160 cycles
   * - coverage
     - pass (3 of 3)
     - 99.0% of lines, 98.5% of branches
   * - mutants
     - pass (2 of 2)
     - 26 of 30 (86.7%), 18 of 20 control (90%)
   * - gatesim
     - pass (24 of 24)
     - every run on synth.v and final.v, from three random starts and all ones
   * - size
     - pass (2 of 2)
     - 
   * - equiv
     - pass (6 of 6)
     - 
   * - rtl
     - pass (7 of 7)
     - 
   * - structure
     - pass (7 of 7)
     - 
   * - crossings
     - pass (16 of 16)
     - 
   * - frozen
     - n/a (0 of 0)
     - 
   * - placement
     - pass (3 of 3)
     - 
   * - macros
     - pass (11 of 11)
     - 
   * - grid
     - pass (11 of 11)
     - 
   * - routing
     - open (4 of 5)
     - top_layer: 52 nets above Metal5: clk_core on TopMetal2 at 105.000 2093.000 um, out_clk on TopMetal2 at 2583.000 1499.000 um, out_data[0] on TopMeta...
   * - antenna
     - pass (1 of 1)
     - 
   * - power
     - pass (5 of 5)
     - 90.4 mW on the workload
   * - ir
     - pass (2 of 2)
     - 0.97% (11.6 mV)
   * - drc
     - open (3 of 4)
     - rule/metal1_drw_Offgrid: 34 of '3.1 metal1_drw_Offgrid: metal1_drw layer is Offgrid (All features are on a drawing grid of 5 nm)' at (370.63, 1870....
   * - lvs
     - pass (26 of 26)
     - 
   * - corners
     - pass (21 of 21)
     - 
   * - parasitics
     - pass (3 of 3)
     - 
   * - slack
     - open (87 of 105)
     - setup/func/slow_1p08V_125C: -2.3521 ns (at least 0), scan_in[4] to tdo_c2p$_DFF_NN0_/SCD; 96 of 14877 endpoints miss, by 24.34 ns in all
   * - clocks
     - open (53 of 64)
     - port_skew/func/slow_1p08V_125C/smp_clk: 1.0808 ns (at most 0.6), u_core.u_smp_capture.fall_a_q[0]$_DFF_NN0_/CLK at 2.246, mean 1.165; 13 of 26 port...
   * - electrical
     - open (16 of 46)
     - slew/func/slow_1p08V_125C: 152 pins over; worst u_core.u_fold_b7.u_ram.g_macro.u_macro/B_BIST_ADDR[4] 2.407 ns (at most 0.5952), u_core.u_fold_b15....
   * - sdc
     - open (49 of 54)
     - input_delay/func: scan_in[1], scan_in[2], scan_in[3] and 1 more: [5.39, 8.39] ns against the pin edge at slow_1p08V_125C (min at most 1, max at lea...
   * - constrained
     - open (39 of 40)
     - port_hold: 5 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): scan_in[0], scan_in[4], scan_out[...
   * - exceptions
     - pass (3 of 3)
     - 
   * - rebuilt
     - n/a (0 of 0)
     - 
   * - levels
     - n/a (0 of 0)
     - 
   * - goals
     - pass (3 of 3)
     - 
   * - faults
     - n/a (0 of 0)
     - 
   * - record
     - fail (0 of 1)
     - pending/*: nothing fails under the pending row georgina:record: remove the row

The verdict was ``SIGNOFF FAIL``, with 22 checks passed, routing, drc, slack,
clocks, electrical, sdc and constrained open under their pending rows, and
``record`` failed only because its pending row was stale once the run had
written ``runs/signoff.csv``. That row is now removed. Power on the workload
is 90.4 mW, and the static drop is 0.97% (11.6 mV), within the 1.6% limit. The
DRC decks found only the 34 off-grid Metal1 markers that ``runs/pnr3.rst``
explains, and the fill of f8cec62 cleared every fill and density rule.

What was not run: the strict antenna deck of the kit's documentation (the
router's ``check_antennas`` and sign-off's antenna check both pass, and the
SRAM LEFs carry antenna areas). The MBIST run on the final netlist is part of
``gatesim`` (``test=mbist`` and the two fault-injection runs, each from three
random starts and from all ones).

After this run, commit c22d18d changed the test modes' SDC so that the hold
exceptions between domains name registers and trst_n is bounded as an
asynchronous input. The early run then passes ``constrained``. The clock tree
stage reads those files, so a whole run at that commit rebuilds from the tree
on, and none has been made yet.
