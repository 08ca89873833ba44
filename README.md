# Georgina-PNR

Georgina-PNR is a PN ranging correlator chip in IHP SG13G2. It generates the
CCSDS T4B or T2B uplink ranging code, folds two 50 Msps downlink channels into
ten two-port SRAM accumulators at a 120 MHz core clock, correlates them after
each integration and reports the round-trip delay on an 8-bit result port. The
chip is one flat level, `georgina`, inside a 76-pad ring, with full scan, MBIST
over JTAG and a park flag on the uplink outputs.

![Routed georgina, pnr9](runs/pnr9-routed.png)

The interface is specified in `doc/interface.rst`, the implementation and its
budgets in `doc/plan.rst`, and the review of the plan in
`doc/design_review.rst`. `doc/integration.rst` holds the pad map, clocks,
test modes, JTAG and MBIST sequence and the hand-off views for chip
integration and production test. Runs are recorded under `runs/`.

## Targets and results

Figures come from pnr9, the sixth closure run of `make signoff`, and from the
bench. Every stage of pnr9 has the content of 7c497cf: its stages up to the
first route were built in the same clean checkout at 267bf69, whose stage
inputs up to there are the same, and `make` was started again there at
7c497cf as the ECO began (`runs/signoff.rst`, with what changed in
`runs/pnr9.rst`). Its sign-off figures come from `make`'s own sign-off run
(SIGNOFF OPEN: 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record).

| Target | Limit | Measured in pnr9 | Source |
|---|---|---|---|
| Core clock, setup | 8.333 ns, slow corner, 5% OCV, 250 ps uncertainty | +0.047 ns, every mode (pnr8b +0.136 ns) | sign-off |
| Hold, every mode and corner | 0 ns | +0.056 ns (pnr8b +0.057 ns) | sign-off |
| Capture mode, 25 MHz | 40 ns | setup passes at every corner, hold in the row above | sign-off |
| Clock slew and port-register skew | 150 ps at typical, Liberty limits | passes | sign-off |
| Power, workload | for the IR limit | 91.91 mW | sign-off |
| Static IR drop | 1.6% at the workload's power | 1.07% (12.8 mV) | sign-off |
| DRC, LVS | no marker, ports and nets match | 0 DRC markers, every deck with fill and density (6,604 s); LVS passed | sign-off |
| Antennas | ratio 200 | passes | sign-off |
| SRAM pin slew and capacitance | Liberty limits | no pin over | sign-off |
| Standard-cell slew and capacitance | Liberty limits | no pin over (pnr8b: 6 capacitance misses at slow, up to 325.9 fF) | sign-off |
| Standard cells | about 32,000 | 38,309 at LANES = 8 (20% over, see below) | synthesis |
| Utilization at floorplan | 52% | 52.0% | `floorplan.rpt` |
| Core and die at RTL freeze | die area at most 7,094,700 um2 | core 1,928.64 x 1,874.88 um, die 2,688.96 x 2,638.44 um | `floorplan.rpt` |
| Process-monitor keep-out | a fifth of the core width | 385.92 um square, rounded up to whole sites | `make check-floorplan` |
| Fold units on their pin side | 95% of each unit's cells | 100% in every unit | `make check-floorplan` |
| Global-route overflow | 0 | 0 | route stage |
| Router markers | 0 | 0 after the ECO's mend stage, no net open | ECO stage |
| Strict antenna deck | ratio 220 at most | 0 markers | `make antenna-strict` |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 | `make check-routed` |
| Samples lost at full rate | 0 | 0 | bench `test=workload` |
| Dump at 8 lanes | 6,200 cycles | 5,974 cycles | bench `test=workload` |
| MBIST | 20,000 cycles | 6,160 cycles | bench `test=mbist` |
| Coverage | 90% lines and branches | 99.0% of lines, 98.5% of branches | sign-off |
| Mutants | 85% of 30, 70% of 20 control | 26 of 30, 18 of 20 | sign-off |
| Scan chains | six, within 10 flops | 1,149 to 1,150 flops, 10 lockup latches | `make check-scan` |
| Scan chain ends | within a stripe width of the closest flops to their pads | all twelve ends within 321 um | `make check-scan` |
| Scan wirelength | under 5% of signal wire | 3.42% | `make check-routed` |
| SRAM clock lead | 0.5 ns by useful skew, within 0.25 ns | 0.366 to 0.705 ns | `make check-routed` |
| clk_core skew at slow | as low as the tree allows | 0.415 ns over 5,731 flops | `make check-routed` |
| Forwarded-clock outputs | trail `out_clk` by 0.05 to 8.92 ns | 0.339 ns (fast) to 4.040 ns (slow) | `make check-routed` |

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

The design is not signed off, since only SIGNOFF PASS is. pnr9's sign-off
run gave SIGNOFF OPEN: 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record. The only open row is the `top_layer` item of routing, a tool row: it counts the bond pads'
TopMetal2 port pins as nets above Metal5. It was tried again with signoff 1.6d
in pnr9 and stands, and the project's own `make check-routed` checks instead
that every signal and clock wire lies on Metal1 to Metal5. Setup, hold,
electrical, antenna, parasitics, DRC and LVS pass, the strict antenna deck
finds no marker, and every own check passes.

What changed since pnr8b is that the ECO judges its nets as sign-off does
(`runs/pnr9.rst`):

- sign-off takes the slow corner's wire capacitance as 1.12 times the kit's
  nominal extraction rules, and the fast corner's as 0.88 times. Every session
  of the flow that times a corner on extracted wires now reads it so, and the
  six capacitance misses of pnr8b are gone;
- the round's own reroute lengthened five nets over their limit; a
  capacitance round on the round's extraction resizes each driver that is
  still over to its `_2` cell;
- the round's route passes left four Metal2 spacing markers; the mend stage
  routes every net within 2 um of them again.

Weaknesses that stay listed:

- the flow reads the standard cells' Liberty from the kit (revision 0.1.4),
  and sign-off from the flow platform's copy (revision 0.1.3). On the eco9
  trial's database, with sign-off's SDC and capacitance, the kit's views read
  0.21 ns less setup at slow and 0.04 ns less hold at fast than the
  platform's, so the flow keeps that margin;
- `make` in pnr9's checkout was stopped as the ECO began and started again at
  a later commit, whose stage inputs up to the first route are the same.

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
placed database, and the scan stitching with its checks.

`make signoff` builds everything else from the same checkout: clock tree,
routing, the ECO round, fill cells, the GDS with seal ring and fill, the
hand-off views (`build/georgina/views`: LEF, Liberty and SPEF for each corner,
netlist, SDC, scan chain order and test-mode settings), our own checks
(`check-floorplan`, `check-scan`, `check-routed`, the shift simulation through
every chain and the four-state simulation, both on the final netlist), and
then `signoff run` in all five modes. pnr6 took 92 minutes from the floorplan to the hand-off views at eight threads, and its sign-off run took 67 minutes more at six threads, 65 of them in the DRC decks. pnr7's sign-off run took 55 minutes at eight threads, 49 of them in the DRC decks. pnr8b's ECO took 34 minutes at seven threads, and its sign-off run took 82 minutes at seven threads, beside pnr8's run and the strict antenna deck, 80 of them in the DRC decks. pnr9's ECO took 112 minutes at seven threads, 73 of them in its first round's detailed routing, and its sign-off run took 110 minutes at seven threads, beside the strict antenna deck, nearly all of them in the DRC decks (6,604 s).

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
