# Georgina-PNR

Georgina-PNR is a PN ranging correlator chip in IHP SG13G2. It generates the
CCSDS T4B or T2B uplink ranging code, folds two 50 Msps downlink channels into
ten two-port SRAM accumulators at a 120 MHz core clock, correlates them after
each integration and reports the round-trip delay on an 8-bit result port. The
chip is one flat level, `georgina`, inside a 76-pad ring, with full scan, MBIST
over JTAG and a park flag on the uplink outputs.

![Routed georgina, pnr10](runs/pnr10-routed.png)

The interface is specified in `doc/interface.rst`, the implementation and its
budgets in `doc/plan.rst`, and the review of the plan in
`doc/design_review.rst`. `doc/integration.rst` holds the pad map, clocks,
test modes, JTAG and MBIST sequence and the hand-off views for chip
integration and production test. Runs are recorded under `runs/`.

## Targets and results

Sign-off times the standard cells with the kit's Liberty, the views that the
flow reads (design review, change p). Revision A's figures come from release
1.3, `make signoff THREADS=7 SIGNOFF_FLAGS=--record` in a fresh clone of
ecc1b08 with an empty build folder, never stopped (`runs/release-1.3.rst`),
and equal releases 1.1 and 1.2, whose final database it rebuilt bit for bit. pnr9
passed sign-off on the flow platform's older copy of the views and reads
-0.163 ns of setup on the kit's.

| Target | Limit | Measured in release 1.3 (revision A) | Source |
|---|---|---|---|
| Core clock, setup | 8.333 ns, slow corner, 5% OCV, 250 ps uncertainty | +0.080 ns in `func`, `mbist` and `jtag` (pnr9 on the same views -0.163 ns) | sign-off |
| Hold, every mode and corner | 0 ns | +0.046 ns at fast (pnr9 on the same views +0.018 ns) | sign-off |
| Capture mode, 25 MHz | 40 ns | setup passes at every corner, hold in the row above | sign-off |
| Clock slew and port-register skew | 150 ps at typical, Liberty limits | passes | sign-off |
| Power, workload | for the IR limit | 92.93 mW | sign-off |
| Static IR drop | 1.6% at the workload's power | 1.07% (12.9 mV) on VDD, 0.84% (10.1 mV) on VSS | sign-off |
| DRC, LVS | no marker, ports and nets match | 0 DRC markers, 863 KLayout rules with density (2,442 s); LVS passed | sign-off |
| Antennas | ratio 200 | passes | sign-off |
| Parasitics | every loaded net extracted | every net at every corner | sign-off |
| Standard-cell and SRAM slew and capacitance | Liberty limits | no pin over | sign-off |
| Hold delay cells | none set | 1,523, of which 465 on `clk_core` to `clk_half` (pnr9 1,990 and 809) | `make hold-cells` |
| Standard cells | about 32,000 | 38,309 at LANES = 8 (20% over, see below) | synthesis |
| Utilization at floorplan | 52% | 52.0% | `floorplan.rpt` |
| Core and die at RTL freeze | die area at most 7,094,700 um2 | core 1,928.64 x 1,874.88 um, die 2,688.96 x 2,638.44 um | `floorplan.rpt` |
| Process-monitor keep-out | a fifth of the core width | 385.92 um square, rounded up to whole sites | `make check-floorplan` |
| Fold units on their pin side | 95% of each unit's cells | 100% in every unit | `make check-floorplan` |
| Global-route overflow | 0 | 0 | route stage |
| Router markers | 0 | 0 after the ECO round, no net open | ECO stage |
| Strict antenna deck | ratio 220 at most | 18 markers, worst 209.0, passes, on release 1.2's GDS of both revisions (`runs/antenna.rst`) | `make antenna-strict` |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 | `make check-routed` |
| Samples lost at full rate | 0 | 0 | bench `test=workload` |
| Dump at 8 lanes | 6,200 cycles | 5,974 cycles | bench `test=workload` |
| MBIST | 20,000 cycles | 6,160 cycles | bench `test=mbist` |
| Coverage | 90% lines and branches | 99.0% of lines, 98.5% of branches | sign-off |
| Mutants | 85% of 30, 70% of 20 control | 26 of 30, 18 of 20 | sign-off |
| Scan chains | six, within 10 flops | 1,149 to 1,150 flops, 10 lockup latches | `make check-scan` |
| Scan chain ends | within a stripe width of the closest flops to their pads | all twelve ends within 321 um | `make check-scan` |
| Scan wirelength | under 5% of signal wire | 3.56% | `make check-routed` |
| SRAM clock lead | 0.5 ns by useful skew, within 0.25 ns | 0.328 to 0.644 ns | `make check-routed` |
| clk_core skew at slow | as low as the tree allows | 0.364 ns over 5,731 flops | `make check-routed` |
| Forwarded-clock outputs | trail `out_clk` by 0.05 to 8.92 ns | 0.329 ns (fast) to 3.965 ns (slow) | `make check-routed` |

`LANES` is 8, the smallest lane count that meets the dump limit (7 lanes need
7,136 reads). The standard-cell count is above the planned 32,000 at every lane
count, because each lane holds one chip-aligned sum (design review, change f).
The Han-Carlson carry trees that close the placed timing add 1,481 cells to
run7's 36,828. The design is 20% over the planned size and nothing was padded
or cut. The locked limits give `cells = 64000`, twice the requirements'
planned 32,000.

The RTL is frozen at commit da3712e, with the outline above. Revision B, a
functional change for the station software (a reported clamp also sets the
error flag, and IDCODE reads 0x2475_2001, `doc/interface.rst`), is kept as a
patch in `eco/` on a copy of the sources, and laid out as an ECO on revision
A's final database (`flow/revb_eco.tcl`, `runs/eco-revb.rst`): 102 cells
added (the three cones, an OR and 37 buffers), 7 removed, none moved or
resized, 344 nets routed again.

| Revision B | Limit or goal | Measured in release 1.3 | Source |
|---|---|---|---|
| Core clock, setup | as revision A | +0.070 ns at slow in `func`, `mbist` and `jtag` | sign-off |
| Hold, every mode and corner | 0 ns | +0.046 ns at fast | sign-off |
| Frozen: ports, pins, pin order, outline, clock tree, placement | unchanged but for 7 named cells | passes | sign-off |
| Cells added, removed, resized, moved | 102, 7, 0, 0 | 102, 7, 0, 0 | sign-off |
| Nets rerouted | at most 387 | 344 | sign-off |
| Equivalence with the patched synthesis | every point proved | sign-off leaves 7 checksum registers undecided (tool row); `make revb-cone-equiv` proves all 8 checksum registers equal on decision diagrams; `make revb-cone-check` fails (listed miss) | sign-off, own proof |
| DRC, LVS, router markers | none, match | 0, pass, 0 | sign-off |
| Power, drop | as revision A | 92.94 mW, 1.07% on VDD | sign-off |

## Releases

Release 1.3 is commit ecc1b08 (`runs/release-1.3.rst`), with both
revisions from one clean `make signoff`: revision A gave SIGNOFF OPEN with
only the routing `top_layer` row open, as in releases 1.1 and 1.2, and
revision B SIGNOFF OPEN with two tool rows open, routing and equiv. Our proof
of the checksum registers (`make revb-cone-equiv`) passed, and
`make revb-cone-check`, the last step, failed as a listed miss, so the make
run ended with an error. Release 1.2 was commit d99b6e9
(`runs/release-1.2.rst`), with the same layouts and verdicts and no proof of
the checksum registers. Release 1.1 was commit 620d3e8 (`runs/release-1.1.rst`):
SIGNOFF OPEN with only the routing `tool:` row open, and its release run
SIGNOFF FAIL on that row alone, which a release run counts as failed. Release
1.0 was commit 0871255, whose release run gave SIGNOFF FAIL
(`runs/release-1.0.rst`).

## What is closed and what is open

The design is not signed off, since only SIGNOFF PASS is. Closed in releases
1.1 to 1.3 (`runs/release-1.3.rst`), and for revision B too: setup and
hold in every mode at every corner on the kit's views, parasitics of every net (the split-net stage routes a split
net again), electrical, DRC, LVS, drop and every own check but
`revb-cone-check`. Open:

- the `top_layer` item of routing, a tool row: it counts the bond pads'
  TopMetal2 port pins as nets above Metal5. It stands with signoff 1.6d in
  releases 1.1 to 1.3, for both revisions, and `make check-routed` checks in its place that every signal
  and clock wire lies on Metal1 to Metal5;
- revision B's equivalence check leaves 7 registers undecided, the record's
  checksum byte, a tool row (`signoff/pending`): the layout keeps revision A's
  logic for them, cell for cell, and the patched synthesis groups their XOR
  trees differently, which sign-off's check does not decide. In its place
  `make revb-cone-equiv` (`scripts/cone_equiv.py`) proves the next states of
  all 8 checksum registers in the final netlist equal to the patched
  synthesis on decision diagrams (`runs/eco-revb.rst`, Equivalence);
- `make revb-cone-check`, the earlier stand-in, asks for the same cells in
  both syntheses and fails. It stays in `make signoff` as a listed miss, so
  `make signoff` ends with an error.

What changed since pnr9 (`runs/pnr10.rst`, design review changes p and q):

- sign-off reads the kit's standard-cell views;
- hold repair first marks every net with under 0.8 ns of slow setup
  untouchable, so that the delay goes on the branch that needs it. No hold
  delay cell in pnr10 sits on a failing path, where two sat on pnr9's worst
  four endpoints;
- the core register tree is set 0.5 ns after the 60 MHz tree at slow, which
  halved the fast hold need of the crossing (0.454 to 0.215 ns before repair)
  and its delay cells;
- the ECO round's route passes clear the nets within 2, 4 and 6 um of a
  marker. pnr10's round routed in 2,182 s with no marker (pnr9: 4,352 s and
  three passes over 4 markers), so the passes were not needed.

Weaknesses that stay listed:

- no run from an empty build has used the two-round ECO;
- a second clean run of 59ecaa7 without the tree skew stopped in its first
  ECO round on an SRAM output pin that the capacitance split could not look
  up; 33461a0 mends the lookup, and no run has been through it;
- the tree skew cost 0.09 ns of setup at the tree stage on the paths into the
  lanes' gated trees, and the skewed and unskewed runs were not compared at
  sign-off;
- the strict antenna deck was not run on pnr10's GDS.

Surviving mutants of the default draw, each without a test that catches it,
since none changes an output pin:

- `post_corr` `broadcast_last_q` and `fold_unit` `overflow` without reset:
  both are written before any output reads them;
- `pc_lane` `flush_q` stuck at 1 in the lane clock enable: the lane then
  clocks every cycle, which costs power and changes no output;
- `mbist_ctrl` `state_q[1]` stuck at 1 in the FINISH decode of `mbist_fail`:
  the flag is loaded one state early, while the TAP still masks it, and again
  with the final value;
- `post_corr` `due_q` set when `run` clears, which nothing reads while the
  chain flag is clear, and `open_a` without the free-record check, which the
  record spacing of at least 120 core cycles never reaches.

## Running

The test command is `make ci`, which `.ci/run` calls after checking the tools.
It runs the model's self-checks and case check, the bench, coverage and mutants
through `signoff`, the same model checks and `signoff`'s design and bench checks
on revision B's patched copy (`make revb-function`), the flow through placement (which stops on an unconstrained
endpoint, a constraint that names nothing, an illegal macro or an unconnected
supply), the floorplan check and its self-test, `signoff run --early` on the
placed database, the scan stitching with its checks, and the checksum proof's
self-test on revision A's synthesis (`make cone-equiv-selftest`).

`make signoff` builds both revisions from the same checkout. For revision A: clock tree,
routing, the ECO round, fill cells, the GDS with seal ring and fill, the
hand-off views (`build/georgina/views`: LEF, Liberty and SPEF for each corner,
netlist, SDC, scan chain order and test-mode settings), our own checks
(`check-floorplan`, `check-scan`, `check-routed`, the shift simulation through
every chain and the four-state simulation, both on the final netlist), and
then `signoff run` in all five modes. Beside that sign-off, revision B's ECO
runs on revision A's final database (`make revb-layout`: patched synthesis,
ECO, fill, GDS, views in `build/revb/georgina`, the routed check and the two
simulations with revision A's chains), then its own sign-off
(`signoff/georgina-revb.toml`), and last `make revb-cone-equiv` and
`make revb-cone-check`, the second of which fails (see above). pnr10 took 2 hours 40 minutes from an
empty build to the end of the ECO at seven threads, beside a second run of the
same size for most of it, 25 minutes more to the own checks, and its sign-off
run took 97 minutes, 94 of them in the DRC decks. `make hold-cells` counts the
delay cells by crossing. `make integration-figures` writes the figure tables
of `doc/integration.rst` from one build and its sign-off folder.

`make antenna-strict` runs a stricter copy of the kit's antenna deck on the
final GDS (`runs/antenna.rst`). It is not part of `make signoff` and takes
about half an hour on one core.

Other targets: `make synth floorplan scan pdn place grt image stitch cts route
eco finish gds picture views`, the checks above with their `-selftest`
targets, `make early` and `make function`. `LANES`, `BUILD` and `THREADS` can
be set on the command line.

## Tools

- `signoff`, the project's sign-off command (only SIGNOFF PASS is signed off)
- OpenROAD, Yosys with `read_slang` and its ABC (`yosys-abc`), Verilator 5, Icarus Verilog
- KLayout and its Python module (`$PYTHON_EXE`)
- Python 3 with NumPy, for the reference model
- the IHP SG13G2 PDK in `$PDK_ROOT`, and the ORFS platform files in
  `$FLOW_HOME` for the technology LEF and RC settings
