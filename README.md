# Georgina-PNR

Georgina-PNR is a PN ranging correlator chip in IHP SG13G2. It generates the
CCSDS T4B or T2B uplink ranging code, folds two 50 Msps downlink channels into
ten two-port SRAM accumulators at a 120 MHz core clock, correlates them after
each integration and reports the round-trip delay on an 8-bit result port. The
chip is one flat level, `georgina`, inside a 76-pad ring, with full scan, MBIST
over JTAG and a park flag on the uplink outputs.

![Routed georgina, pnr3](runs/pnr3-routed.png)

The interface is specified in `doc/interface.rst`, the implementation and its
budgets in `doc/plan.rst`, and the review of the plan in
`doc/design_review.rst`. Runs are recorded under `runs/`.

## Targets and results

Figures come from the sign-off run of `make signoff` on a clean checkout
(`runs/signoff.rst`, which names its commit), from pnr3 (the same flow, built in
the working tree) and from the bench.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup | 8.333 ns, slow corner, 5% OCV, 250 ps uncertainty | -1.66 ns in `u_fold_b15` (open) | sign-off run |
| Hold, every mode and corner | 0 ns | -0.10 ns at worst, in shift and capture (open) | sign-off run |
| Power, workload | for the IR limit | 90.4 mW | sign-off run |
| Static IR drop | 1.6% at the workload's power | 0.97% (11.6 mV) | sign-off run |
| DRC, LVS | no marker, ports and nets match | 34 off-grid Metal1 markers (open), LVS passed | sign-off run |
| Standard cells | about 32,000 | 38,309 at LANES = 8 (20% over, see below) | run9 |
| Utilization at floorplan | 52% | 52.0% | pnr3 |
| Core and die at RTL freeze | from 52% | core 1,928.64 x 1,874.88 um, die 2,688.96 x 2,638.44 um | pnr3 |
| Global-route overflow | 0 | 0 | pnr3 |
| Router markers, antennas | 0 | 0 and 0 | pnr3 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 | `make check-routed` |
| Samples lost at full rate | 0 | 0 | bench `test=workload` |
| Dump at 8 lanes | 6,200 cycles | 5,974 cycles | bench `test=workload` |
| MBIST | 20,000 cycles | 6,160 cycles | bench `test=mbist` |
| Coverage | 90% lines and branches | 99.0% of lines, 98.5% of branches | sign-off run |
| Mutants | 85% of 30, 70% of 20 control | 26 of 30, 18 of 20 | `--only mutants` |
| Scan chains | six, within 10 flops | 1,149 to 1,150 flops, 9 lockup latches | `make check-scan` |
| Scan wirelength | under 5% of signal wire | 4.05% | `make check-routed` |
| SRAM clock lead | 0.5 ns by useful skew | 0.35 to 0.65 ns | `make check-routed` |
| Forwarded-clock outputs | trail `out_clk` by 0.05 to 8.92 ns | 0.40 ns (fast) to 3.49 ns (slow) | `make check-routed` |

`LANES` is 8, the smallest lane count that meets the dump limit (7 lanes need
7,136 reads). The standard-cell count is above the planned 32,000 at every lane
count, because each lane holds one chip-aligned sum (design review, change f).
The Han-Carlson carry trees that close the placed timing add 1,481 cells to
run7's 36,828. The design is 20% over the planned size and nothing was padded
or cut. The locked limits give `cells = 64000`, twice the requirements'
planned 32,000.

The RTL is frozen at commit da3712e, with the outline above.

## What is closed and what is open

The design is not signed off. The whole sign-off run (`runs/signoff.rst`)
passes lock, design, bench, gatesim (the MBIST runs on the final netlist
among them), coverage, mutants, size, equiv, rtl, structure, crossings,
placement, macros, grid, antenna, power, ir, lvs, corners, parasitics,
exceptions and goals. What fails stands in `signoff/pending` with its figure:

- setup in `u_fold_b15`, whose logic the placer split over the bands on both
  sides of its macro, and the slew and capacitance at its SRAM pins;
- the port budgets, which count from the mean clock arrival, while sign-off
  times pad ports against the pin edge (sdc, and the capture-mode setup and
  recovery on scan_en and rst_n);
- five scan and reset ports that lost their hold check to the test modes'
  hold exceptions between clocks (constrained); the SDC has been mended since
  the run, and the early run passes, but no whole run has confirmed it;
- the falling-edge sample capture flops, 1.11 ns from the smp_clk port-register
  mean (clocks);
- small hold misses (up to 0.10 ns) in shift and capture;
- 34 off-grid Metal1 markers at the rail ends beside the keep-out, whose side
  is not snapped to the 5 nm grid (drc);
- the `top_layer` item of routing, which counts the bond pads' TopMetal2 port
  pins. That row is a tool row: our own `make check-routed` checks instead
  that every signal and clock wire lies on Metal1 to Metal5.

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
then `signoff run` in all five modes. It took 2 hours 17 minutes at
eight threads, most of it in the router and the DRC decks.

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
