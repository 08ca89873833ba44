# Georgina-PNR

Georgina-PNR is a PN ranging correlator chip in IHP SG13G2. It generates the
CCSDS T4B or T2B uplink ranging code, folds two 50 Msps downlink channels into
ten two-port SRAM accumulators at a 120 MHz core clock, correlates them after
each integration and reports the round-trip delay on an 8-bit result port. The
chip is one flat level, `georgina`, inside a 76-pad ring, with full scan, MBIST
over JTAG and a park flag on the uplink outputs.

![Routed georgina, pnr5](runs/pnr5-routed.png)

The interface is specified in `doc/interface.rst`, the implementation and its
budgets in `doc/plan.rst`, and the review of the plan in
`doc/design_review.rst`. `doc/integration.rst` holds the pad map, clocks,
test modes, JTAG and MBIST sequence and the hand-off views for chip
integration and production test. Runs are recorded under `runs/`.

## Targets and results

Figures come from pnr5, the closure run of `make signoff` on a clean checkout
(`runs/signoff.rst`), and from the bench. pnr5 built every stage from
efbb8bf, and its own checks and sign-off run ran at 0871255, which changes only
`scripts/check_routed.tcl`.

| Target | Limit | Measured in pnr5 | Source |
|---|---|---|---|
| Core clock, setup | 8.333 ns, slow corner, 5% OCV, 250 ps uncertainty | -5.24 ns in `u_fold_b11`'s fold loop (open) | sign-off |
| Hold, every mode and corner | 0 ns | -0.13 ns at worst, in shift and capture (open) | sign-off |
| Capture mode, 25 MHz | 40 ns | -18.5 ns from `scan_en` to `tdo_c2p` (open) | sign-off |
| Power, workload | for the IR limit | 93.0 mW | sign-off |
| Static IR drop | 1.6% at the workload's power | 1.08% (13.0 mV) | sign-off |
| DRC, LVS | no marker, ports and nets match | 0 DRC markers, every deck with fill and density; LVS passed | sign-off |
| SRAM pin slew and capacitance | Liberty limits | no pin over (141 and 14 in pnr3) | sign-off |
| Standard cells | about 32,000 | 38,309 at LANES = 8 (20% over, see below) | synthesis |
| Utilization at floorplan | 52% | 52.0% | `floorplan.rpt` |
| Core and die at RTL freeze | die area at most 7,094,700 um2 | core 1,928.64 x 1,874.88 um, die 2,688.96 x 2,638.44 um | `floorplan.rpt` |
| Process-monitor keep-out | a fifth of the core width | 385.92 um square, rounded up to whole sites | `make check-floorplan` |
| Fold units on their pin side | 95% of each unit's cells | 100% in every unit | `make check-floorplan` |
| Global-route overflow | 0 | 0 | route stage |
| Router markers, antennas | 0 | 0 and 0 | ECO stage |
| Strict antenna deck | ratio 220 at most | 2 input stages at 202.8, none over 220 (pnr3: 16 over, up to 262.6) | `make antenna-strict` |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 | `make check-routed` |
| Samples lost at full rate | 0 | 0 | bench `test=workload` |
| Dump at 8 lanes | 6,200 cycles | 5,974 cycles | bench `test=workload` |
| MBIST | 20,000 cycles | 6,160 cycles | bench `test=mbist` |
| Coverage | 90% lines and branches | 99.0% of lines, 98.5% of branches | sign-off |
| Mutants | 85% of 30, 70% of 20 control | 26 of 30, 18 of 20 | sign-off |
| Scan chains | six, within 10 flops | 1,149 to 1,150 flops, 9 lockup latches | `make check-scan` |
| Scan chain ends | within a stripe width of the closest flops to their pads | all twelve ends within 321 um | `make check-scan` |
| Scan wirelength | under 5% of signal wire | 3.45% | `make check-routed` |
| SRAM clock lead | 0.5 ns by useful skew | 0.34 to 0.62 ns | `make check-routed` |
| Forwarded-clock outputs | trail `out_clk` by 0.05 to 8.92 ns | 0.339 ns (fast) to 3.482 ns (slow) | `make check-routed` |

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

The design is not signed off. pnr5 passes lock, design,
bench, gatesim (the MBIST runs on the final netlist among them), coverage,
mutants, size, equiv, rtl, structure, crossings, placement, macros, grid,
antenna, power, ir, lvs, corners, parasitics, sdc, constrained, exceptions
and goals. Its DRC decks find no marker, and its drc check failed only on
pnr3's pending row, which has since been removed. Since pnr3 the port
budgets count from the clock pins (sdc and constrained now pass), the sample
capture flops sit inside the port-register window, the rail ends beside the
keep-out are on the grid, and no SRAM pin is over its slew or capacitance
limit. What fails stands in `signoff/pending` with its figure:

- setup in `u_fold_b11` (-5.24 ns). The fences that now hold every fold unit
  on its macro's pin side are strips as wide as the macro, and they string
  that unit's fold loop along 700 um. The fence shape is the next step;
- setup in the capture mode from `scan_en` to the falling-edge `tdo_c2p`
  (-18.5 ns), through the enable's chain of `sg13g2_buf_1`, which the flow
  does not rebuild because it leaves the enable's setup to the test modes;
- hold up to -0.13 ns in shift and capture, and -0.003 ns on one lane path in
  `func` at fast;
- 16 clock pins over 150 ps at typical and the lane result registers 1.8 ns
  from the clk_core port-register mean in capture (clocks);
- 43 slew and 24 capacitance misses on long standard-cell nets after the
  ECO's second route (electrical);
- the `top_layer` item of routing, which counts the bond pads' TopMetal2 port
  pins. That row is a tool row, tried again with signoff 1.6d: our own `make
  check-routed` checks instead that every signal and clock wire lies on
  Metal1 to Metal5.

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
then `signoff run` in all five modes. pnr5 took 92 minutes to the hand-off views at eight threads, and its sign-off run took 60 minutes more, 58 of them in the DRC decks.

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
