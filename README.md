# Georgina-PNR

Georgina-PNR is a PN ranging correlator chip in IHP SG13G2. It generates the
CCSDS T4B or T2B uplink ranging code, folds two 50 Msps downlink channels into
ten two-port SRAM accumulators at a 120 MHz core clock, correlates them after
each integration and reports the round-trip delay on an 8-bit result port. The
chip is one flat level, `georgina`, inside a 76-pad ring, with full scan, MBIST
over JTAG and a park flag on the uplink outputs.

![Routed georgina, pnr8b](runs/pnr8b-routed.png)

The interface is specified in `doc/interface.rst`, the implementation and its
budgets in `doc/plan.rst`, and the review of the plan in
`doc/design_review.rst`. `doc/integration.rst` holds the pad map, clocks,
test modes, JTAG and MBIST sequence and the hand-off views for chip
integration and production test. Runs are recorded under `runs/`.

## Targets and results

Figures come from pnr8b, the fifth closure run of `make signoff`, and from the
bench. Every stage of pnr8b has the content of 601bd02: its stages up to the
first route come from a clean checkout at 2352364, whose stage inputs are the
same, and the ECO and everything after it were built by `make signoff` at
601bd02 (`runs/signoff.rst`, with what changed in `runs/pnr8.rst`). Its
sign-off figures come from `make`'s own sign-off run (SIGNOFF OPEN: 27 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record).

| Target | Limit | Measured in pnr8b | Source |
|---|---|---|---|
| Core clock, setup | 8.333 ns, slow corner, 5% OCV, 250 ps uncertainty | +0.136 ns, every mode (pnr7 -0.265 ns) | sign-off |
| Hold, every mode and corner | 0 ns | +0.057 ns (pnr7 +0.021 ns) | sign-off |
| Capture mode, 25 MHz | 40 ns | setup passes at every corner, hold in the row above | sign-off |
| Clock slew and port-register skew | 150 ps at typical, Liberty limits | passes | sign-off |
| Power, workload | for the IR limit | 91.93 mW | sign-off |
| Static IR drop | 1.6% at the workload's power | 1.07% (12.8 mV) | sign-off |
| DRC, LVS | no marker, ports and nets match | 0 DRC markers, every deck with fill and density (4,806 s); LVS passed | sign-off |
| Antennas | ratio 200 | passes (pnr7: one net at 648.5) | sign-off |
| SRAM pin slew and capacitance | Liberty limits | no pin over | sign-off |
| Standard-cell slew and capacitance | Liberty limits | 6 capacitance misses at slow, up to 325.9 fF against 300 fF (open; pnr7 8 and the `test_mode` pad's slew) | sign-off |
| Standard cells | about 32,000 | 38,309 at LANES = 8 (20% over, see below) | synthesis |
| Utilization at floorplan | 52% | 52.0% | `floorplan.rpt` |
| Core and die at RTL freeze | die area at most 7,094,700 um2 | core 1,928.64 x 1,874.88 um, die 2,688.96 x 2,638.44 um | `floorplan.rpt` |
| Process-monitor keep-out | a fifth of the core width | 385.92 um square, rounded up to whole sites | `make check-floorplan` |
| Fold units on their pin side | 95% of each unit's cells | 100% in every unit | `make check-floorplan` |
| Global-route overflow | 0 | 0 | route stage |
| Router markers | 0 | 0 after the ECO's round, no net open | ECO stage |
| Strict antenna deck | ratio 220 at most | 0 markers (pnr7: one net at 649.1) | `make antenna-strict` |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 | `make check-routed` |
| Samples lost at full rate | 0 | 0 | bench `test=workload` |
| Dump at 8 lanes | 6,200 cycles | 5,974 cycles | bench `test=workload` |
| MBIST | 20,000 cycles | 6,160 cycles | bench `test=mbist` |
| Coverage | 90% lines and branches | 99.0% of lines, 98.5% of branches | sign-off |
| Mutants | 85% of 30, 70% of 20 control | 26 of 30, 18 of 20 | sign-off |
| Scan chains | six, within 10 flops | 1,149 to 1,150 flops, 10 lockup latches | `make check-scan` |
| Scan chain ends | within a stripe width of the closest flops to their pads | all twelve ends within 321 um | `make check-scan` |
| Scan wirelength | under 5% of signal wire | 3.42% | `make check-routed` |
| SRAM clock lead | 0.5 ns by useful skew, within 0.25 ns | 0.340 to 0.713 ns | `make check-routed` |
| clk_core skew at slow | as low as the tree allows | 0.379 ns over 5,731 flops | `make check-routed` |
| Forwarded-clock outputs | trail `out_clk` by 0.05 to 8.92 ns | 0.359 ns (fast) to 3.808 ns (slow) | `make check-routed` |

`LANES` is 8, the smallest lane count that meets the dump limit (7 lanes need
7,136 reads). The standard-cell count is above the planned 32,000 at every lane
count, because each lane holds one chip-aligned sum (design review, change f).
The Han-Carlson carry trees that close the placed timing add 1,481 cells to
run7's 36,828. The design is 20% over the planned size and nothing was padded
or cut. The locked limits give `cells = 64000`, twice the requirements'
planned 32,000.

The RTL is frozen at commit da3712e, with the outline above.

## Release 1.0

Release 1.0 is commit 0871255, whose flow is that of pnr5. Its release run
(`signoff run --release` on pnr5's build, `runs/release-1.0.rst`) gave
SIGNOFF FAIL, with routing, slack, clocks and electrical open, and drc and
record failing on the pending row and the figure record of pnr3, which that
checkout still held. The design is not signed off, because the open items below
remain.

## What is closed and what is open

The design is not signed off. pnr8b's sign-off run gave SIGNOFF OPEN: 27 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record. Setup,
hold, antenna, parasitics, DRC and LVS pass, the strict antenna deck finds
no marker, and every own check passes. What
changed since pnr7 is the ECO's repair, which had not seen what the route
would give (`runs/pnr8.rst`):

- a net that the repair changed lost its extraction and had no wire at all;
  such nets now get placement estimates, and setup went from -0.265 ns to a
  pass;
- 42 nets were split for a fanout that only the antenna diodes gave them,
  which sign-off does not count; the diodes now come off for
  `repair_design`, and pnr7's antenna net (648.5) is gone;
- the setup repair strung 60 rebuffer cells in series on one path; such
  chains are removed and the repair goes on by sizing alone;
- the `test_mode` pad drove the die with 1.42 ns of slew; it gets a buffer at
  its pin;
- nets that detour round the macros stay over 300 fF, since `repair_design`
  judges their Steiner estimate; the ECO splits each such net itself;
- the antenna rounds lock every other cell, so no net is left open and the
  mend stage, which pnr7 needed for 155 nets, has nothing to do.

What fails stands in `signoff/pending` with its figure:

- capacitance over 300 fF on 6 driver pins at slow, up to 325.9 fF
  (electrical). Sign-off takes the slow corner's wire capacitance as 1.12
  times that of the kit's nominal extraction rules, and the flow extracts at
  nominal, so the ECO's split sees these nets at 269 to 293 fF, under the
  limit. Extracting at sign-off's corners, or splitting at 300/1.12 fF, is the
  next change;
- the `top_layer` item of routing, which counts the bond pads' TopMetal2 port
  pins. That row is a tool row, tried again with signoff 1.6d in pnr8 and
  pnr8b: our own `make check-routed` checks instead that every signal and
  clock wire lies on Metal1 to Metal5.

The six scenes of the ECO read setup about 0.35 ns worse than a one-corner
session of the same database; each stage's load reads 5 to 8% more there, for
a cause not found yet, so the repair keeps that margin.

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
through `signoff`, the flow through placement (which stops on an unconstrained
endpoint, a constraint that names nothing, an illegal macro or an unconnected
supply), the floorplan check and its self-test, `signoff run --early` on the
placed database, and the scan stitching with its checks.

`make signoff` builds everything else from the same checkout: clock tree,
routing, the ECO round, fill cells, the GDS with seal ring and fill, the
hand-off views (`build/georgina/views`: LEF, Liberty and SPEF for each corner,
netlist, SDC, scan chain order and test-mode settings), our own checks
(`check-floorplan`, `check-scan`, `check-routed`, the shift simulation through
every chain and the four-state simulation, both on the final netlist), and
then `signoff run` in all five modes. pnr6 took 92 minutes from the floorplan to the hand-off views at eight threads, and its sign-off run took 67 minutes more at six threads, 65 of them in the DRC decks. pnr7's sign-off run took 55 minutes at eight threads, 49 of them in the DRC decks. pnr8b's ECO took 34 minutes at seven threads, and its sign-off run took 82 minutes at seven threads, beside pnr8's run and the strict antenna deck, 80 of them in the DRC decks.

`make antenna-strict` runs a stricter copy of the kit's antenna deck on the
final GDS (`runs/antenna.rst`). It is not part of `make signoff` and takes
about half an hour on one core.

Other targets: `make synth floorplan scan pdn place grt image stitch cts route
eco finish gds picture views`, the checks above with their `-selftest`
targets, `make early` and `make function`. `LANES`, `BUILD` and `THREADS` can
be set on the command line.

## Tools

- `signoff`, the project's sign-off command (only SIGNOFF PASS is signed off)
- OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog
- KLayout and its Python module (`$PYTHON_EXE`)
- Python 3 with NumPy, for the reference model
- the IHP SG13G2 PDK in `$PDK_ROOT`, and the ORFS platform files in
  `$FLOW_HOME` for the technology LEF and RC settings
