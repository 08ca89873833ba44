pnr11 to pnr13: clock gates in the tree stage
=============================================

pnr11 to pnr13 are the first layouts of the gated RTL (implementation plan,
section Clock gating), each run with ``make`` at seven threads from the stitched
database of the gated sources with the spare cells and the pinned outline, and
stopped at or after the tree stage. None reached routing. They decided the
changes of bf805d9 to ``flow/cts.tcl`` and the removal of the two 60 MHz gates
from the RTL. The figures are the tree stage's own (``cts.rpt``, two corners in
one session, estimated parasitics).

pnr11: the tree builder stops, then the 60 MHz tree runs deep
-------------------------------------------------------------

With gated branches on ``clk_half`` the tree builder stopped in its latency
balancer:

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock clk_half
   [WARNING ODB-0047] instance pad_out_clk has no output pin
   Signal 11 received
    2# odb::dbITerm::getNet() const
    3# cts::LatencyBalancer::buildGraph(odb::dbNet*)

The leaf buffer setting and the dummy loads made no difference (the same stop
without either). The out_clk pad now leaves its net while the tree is built and
joins the net's root afterwards. The balance chains then ran over 40 minutes,
because each insertion was followed by a parasitics estimate (3 s) and the next
timing update (6 s), for about 100 chains and 14 rounds. A round now decides
every chain's need first, inserts, and estimates once. A test of ten insertions
in a row, with one estimate after them, read the same arrivals.

The tree itself came out wrong. The 60 MHz registers arrived at 6.89 ns at slow
(121 free registers behind ``clk_mux2``) against 4.95 ns in release 1.3, while
the core registers arrived at 3.18 ns and the clock gates at 2.7 to 2.9 ns on
the macro tree. The tree builder had added 11 delay buffers on ``clk_half`` to
balance its gated branches. The core register target, 0.5 ns after the 60 MHz
registers, then asked for a root chain of nine cells and a chain of five delay
cells ahead of each gate. The stage ended at -5.67 ns of setup with 3,816 hold
delay cells.

pnr12: no gate on clk_half
--------------------------

The result transmitter's record gate and the uplink's acceleration gate left
the RTL, so the 60 MHz tree has no gated branch (about 3 mW of the planned
saving). The 60 MHz registers came at 5.35 ns and the core register tree at
5.81 ns, with 588 balance cells. The stage still ended at -6.45 ns of setup,
with 4,021 hold delay cells.

pnr13: gates on the register tree
---------------------------------

Each gate moved to a register-tree net whose arrival lay below its registers'
target less the gate's own branch. Only 39 of 88 gates found one within
300 um, because the register tree starts 5.1 ns after the clock pin behind its
root chain. Balance cells fell to 435, and setup to -5.05 ns, with 3,737 hold
delay cells.

Cause of the hold delay
-----------------------

We timed pnr13's database before timing repair at the fast corner alone and
with both corners loaded:

.. list-table::
   :header-rows: 1

   * - Session
     - Worst hold (ns)
     - Worst endpoint
   * - fast corner alone
     - -1.70
     - ``u_core.u_fold_b23.write1_data_q[24]`` from ``scan_in[1]``
   * - slow and fast together, fast scene
     - -4.34
     - gated registers' scan enable and scan data pins

The two-corner session is the one that repaired hold, and it saw misses of up
to 4.8 ns on 9,225 endpoints, most of them behind a clock gate. With both
corners loaded, a clock behind a gate takes the slow corner's delay at the fast
one too, as it does behind the divider. The fast corner alone also showed a
real skew between the chains: the three delay cells ahead of
``u_core.u_post_corr.u_gate_start`` took 0.45 to 0.49 ns each at fast, against
0.24 ns for the same cell in the register root chain, so the start registers
came 1.5 ns after the core register leaves at fast while both were balanced at
slow.

Fixes in bf805d9
----------------

- The divider's gate moves to the trunk net that feeds the register and macro
  trees. The 60 MHz domain then starts early, the core register target drops
  from 5.81 to 4.46 ns at slow, and the balance cells to 256 (a test on pnr13's
  stitched database, up to the balance).
- Each gate still moves to a register-tree net where one fits.
- Hold is repaired in the one-corner sessions only. On the test database the
  fast corner alone read -1.15 ns before repair (a scan input to a chain head)
  and the two-corner session -2.90 ns.

pnr14 runs these from an empty build.

.. list-table::
   :header-rows: 1

   * - Run
     - 60 MHz mean (ns, slow)
     - Core register mean (ns, slow)
     - Balance cells
     - Setup at the tree (ns)
     - Hold delay cells
   * - pnr11
     - 6.89 before balance
     - 7.4 target
     - not kept
     - -5.67
     - 3,816
   * - pnr12
     - 5.35
     - 5.81
     - 588
     - -6.45
     - 4,021
   * - pnr13
     - 5.28
     - 5.81
     - 435
     - -5.05
     - 3,737
   * - test of bf805d9
     - 4.10
     - 4.40
     - 256
     - not run
     - not run

Not checked: the 60 MHz mean in the test ended 0.2 ns above its target, so the
core tree trails it by 0.3 ns instead of 0.5 ns.

Tests of the tree stage after bf805d9
-------------------------------------

pnr14 (``runs/pnr14.rst``) runs bf805d9 from an empty build. Beside it we ran
the tree stage up to the balance on pnr13's stitched database with other gate
settings, and timed each result before timing repair, one corner a session:

.. list-table::
   :header-rows: 1

   * - Setting
     - Gates moved
     - Balance cells
     - Gated means against target (ns, slow)
     - Hold at fast (WNS, TNS, ns)
     - Setup at slow (WNS, TNS, ns)
   * - reach 300 um, lead 0.05 ns (bf805d9)
     - 39
     - 256
     - not read
     - -1.15, -216.6
     - not read
   * - reach 900 um, lead 0.05 ns
     - 95
     - 57
     - -0.07 to +0.70, median +0.29
     - -1.48, -112.0
     - -0.98, -119.0
   * - reach 900 um, lead 0.35 ns
     - 84
     - 110
     - -0.06 to +0.45, median +0.08
     - -1.15, -210.5
     - -1.44, -246.7

The lead is how far below its target a gate's registers are placed before the
chains trim them. Gated registers that come late help both setup and hold here,
so the reach goes to 900 um with the lead of 0.05 ns. The worst setup endpoint
in both is a fold unit's ``write1_data_q``, at the end of the fold loop. None
of these settings has been through routing.
