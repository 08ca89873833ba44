# Georgina-PNR

Georgina-PNR is a PN ranging correlator chip in IHP SG13G2. It generates the
CCSDS T4B or T2B uplink ranging code, folds two 50 Msps downlink channels into
ten two-port SRAM accumulators at a 120 MHz core clock, correlates them after
each integration and reports the round-trip delay on an 8-bit result port. The
chip is one flat level, `georgina`, inside a 76-pad ring, with full scan, MBIST
over JTAG and a park flag on the uplink outputs. The sources are revision B
(IDCODE 0x2475_2001, a reported clamp sets the error flag), with clock gates on
the idle registers and spare cells for metal-only changes, for release 2.0.

![Routed georgina, pnr27: the sources as they stand, after one ECO round](runs/pnr27-routed.png)

The interface is specified in `doc/interface.rst`, the implementation and its
budgets in `doc/plan.rst`, and the review of the plan in
`doc/design_review.rst`. `doc/integration.rst` holds the pad map, clocks,
test modes, JTAG and MBIST sequence and the hand-off views for chip
integration and production test. Runs are recorded under `runs/`.

## Targets and results

The figures below are those of release 1.3, the last release, whose layouts
are revision A and revision B as an ECO on it. The sources as they stand, for
release 2.0, have a signed-off layout after one ECO round, pnr27, which does
not close (see Release 2.0 below).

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
| Power, both channels folding every slot | for the IR limit | 92.93 mW on release 1.3's own workload, which folded about 70% of its slots | sign-off |
| Static IR drop | 1.6% at the power of both channels folding every slot, with the uplink and output running | 1.07% (12.9 mV) on VDD, 0.84% (10.1 mV) on VSS at that lighter workload's power, so not at the required condition | sign-off |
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

Release 1.3's RTL was frozen at commit da3712e, with the outline above.
Revision B, a functional change for the station software, was kept there as a
patch on a copy of the sources and laid out as an ECO on revision A's final
database (`runs/eco-revb.rst`): 102 cells added (the three cones, an OR and 37
buffers), 7 removed, none moved or resized, 344 nets routed again. Release
1.3's commit ecc1b08 keeps that ECO flow, its configuration and its checks.

| Revision B | Limit or goal | Measured in release 1.3 | Source |
|---|---|---|---|
| Core clock, setup | as revision A | +0.070 ns at slow in `func`, `mbist` and `jtag` | sign-off |
| Hold, every mode and corner | 0 ns | +0.046 ns at fast | sign-off |
| Frozen: ports, pins, pin order, outline, clock tree, placement | unchanged but for 7 named cells | passes | sign-off |
| Cells added, removed, resized, moved | 102, 7, 0, 0 | 102, 7, 0, 0 | sign-off |
| Nets rerouted | at most 387 | 344 | sign-off |
| Equivalence with the patched synthesis | every point proved | sign-off left 7 checksum registers undecided (tool row); the own proof of release 1.3 showed all 8 checksum registers equal on decision diagrams; the cone identity check failed (listed miss) | sign-off, own proof |
| DRC, LVS, router markers | none, match | 0, pass, 0 | sign-off |
| Power, drop | as revision A | 92.94 mW, 1.07% on VDD | sign-off |

## Releases

Release 2.0 is not made yet. Release 1.3 is commit ecc1b08
(`runs/release-1.3.rst`), with both revisions from one clean `make signoff`:
revision A gave SIGNOFF OPEN with only the routing `top_layer` row open, as in
releases 1.1 and 1.2, and revision B SIGNOFF OPEN with two tool rows open,
routing and equiv. Its own proof of the checksum registers passed, and the cone
identity check, the last step, failed as a listed miss, so the make run ended
with an error. Release 1.2 was commit d99b6e9 (`runs/release-1.2.rst`), with
the same layouts and verdicts and no proof of the checksum registers. Release
1.1 was commit 620d3e8 (`runs/release-1.1.rst`): SIGNOFF OPEN with only the
routing `tool:` row open, and its release run SIGNOFF FAIL on that row alone,
which a release run counts as failed. Release 1.0 was commit 0871255, whose
release run gave SIGNOFF FAIL (`runs/release-1.0.rst`).

## Release 2.0

Release 2.0 lays out revision B from its own RTL, with its clock power
recovered and spare cells for metal-only changes. What has landed:

- revision B in `rtl/`, `model/` and `tb/`, so `make ci` checks one design;
- the power plan and the clock gates (`doc/plan.rst`, section Clock gating):
  88 more `clk_gate` cells, 97 in all, on the fold pipeline's data stages and
  phase counters, the MBIST collars and sequence, the clock correlators, the
  post-correlator's start, broadcast, peak and record registers, the CRT
  sequencer and the configuration shadows. `scripts/power_plan.py` expects
  25.0 mW from them on release 1.3's workload, against 92.93 mW, and the
  sign-off configuration holds `power_mw` to 79.0 mW as a goal. The 60 MHz
  domain has no gate (`runs/pnr11.rst`);
- the review of that plan change, eight cases with their fixes
  (`doc/design_review.rst`, Clock gating review);
- extra bench runs (`[[extra_bench]]` in `signoff/georgina.toml`, which count
  for coverage and mutants but not at a release): MBIST stuck faults at both
  ends of the March range and at A15's address 154, fold distances 1 to 5 with
  idle gaps and resets in an integration and in each record
  (`tests/extra/georgina_traffic_tb.sv`), test mode
  (`tests/extra/georgina_test_mode_tb.sv`), and MBIST requests placed in each
  core cycle around the first byte of each channel's record, with `clk_core`
  started after `rst_n` rises (`tests/extra/georgina_handshake_tb.sv`). Lock,
  design, bench, coverage and mutants pass on b255712 (27 of 30 and 16 of 20,
  `signoff run --only lock,design,bench,coverage,mutants`);
- the outline pinned in `flow/config.mk` (core 1,928.64 x 1,874.88 um, die
  2,688.96 x 2,638.44 um), with the floorplan stopping if utilization leaves
  0.52 by more than 0.01 (0.526 on the gated RTL);
- 30 clusters of 14 spare cells on a 6 x 5 grid (420 cells: inverters,
  buffers, NAND2, NOR2, MUX2, AOI21, OAI21 and two free scan flops each, inputs
  tied), checked by kind and place in `make check-floorplan`;
- the metal-only ECO script on spares (`flow/metal_eco.tcl`, `make metal-eco`
  with `ECO_FILE`, and `make metal-eco-selftest`);
- hold delay cells by crossing and by clock gate (`make hold-cells`), and
  insertion and skew by clock and gate (`make clock-report`);
- the clock tree stage for clock gates (bf805d9, `runs/pnr11.rst`): leaves
  sized for their load, the divider's gate on the trunk, gates on the
  register tree where one fits, and hold repaired one corner at a time.

The latest layout of the sources is pnr27: `make build/georgina/final.gds
views picture THREADS=7 ECO_ROUNDS=1` of bb0a264 from an empty build (the
TAP's update on the falling edge of `tck` and a lockup latch at every clock
change, laid out by this new run; no ECO or metal-only patch was made for
them), then the own checks and `signoff run -j 7 --record` on ad4df97, whose
later changes touch no layout input (`runs/pnr27.rst`). Sign-off 1.6d gave
SIGNOFF OPEN, which is not signed off: every failed item is on
`signoff/pending`. Setup missed by 4.686 ns at slow in `func`, `mbist` and
`jtag` (`u_fold_b11`'s `hit3_s5` to `write1_data_q[27]`: the launch clock
2 ns behind the capture clock and two small cells on 0.3 to 0.4 pF nets);
hold passed in every mode and corner (+0.036 ns). `clk_core` port-register
skew (0.553 ns against 0.5 in `func`, 1.703 ns against 1.2 in capture),
clock slew at one collar pin (408.8 ps at typical) and 37 slew and 5
capacitance pins at slow stay open, beside the routing tool row. DRC (0
markers), LVS, antennas, the grid, parasitics, equivalence, crossings, the
bench, gate simulation, coverage and mutants passed. At the drop limit's
condition it drew 75.01 mW, under the 79.0 mW goal, with a static drop of
0.80% (9.63 mV) against 1.6%. The floorplan, scan (9 lockup latches), shift
and four-state checks passed; `check-routed` failed on the SRAM clock lead
(0.155 to 0.933 ns against 0.50 +- 0.25 ns), and `make hold-cells` counted
2,980 hold delay cells, against release 1.3's 1,523.

Open for the release: a layout of the gated design that closes. pnr11 to
pnr13 stopped at the tree stage with -5.05 to -6.45 ns of setup and 3,700 to
4,000 hold delay cells, from clock gates on the shallow macro tree and false
hold misses in the two-corner session (`runs/pnr11.rst`). pnr14 and pnr15
reached routing with 3,379 and 2,030 hold delay cells (`runs/pnr14.rst`).
pnr16, a clean `make signoff` of 53be6c0, finished the first route of the
gated design (0 router violations, setup -2.93 ns and hold -0.18 ns on its
extraction) and stopped in its first ECO round with GRT-0703, which buffer
removal in the setup repair sets off. Without it the round repaired and
routed clean, but its extraction read -4.28 ns of setup (TNS -165 ns) where
its estimates read -1.47 ns. Most of that gap is the round's incremental
global route, which sent changed nets round gcells that the kept wires fill
(the worst path's nets got 4.7 and 5.3 times their pin half-perimeter);
legalization of the round's cells cost about 0.1 ns (pnr19). The round now
reports such detours; it has no fix for them yet (`runs/pnr19.rst`). The tree stage now repairs setup with buffers and keeps
the 60 MHz registers' test clock beside the divider's gate: on pnr16's
database it read -0.75 ns of setup after the hold sessions with 1,305 hold
delay cells, under release 1.3's 1,523. pnr18 runs these from the route on. pnr20 put the SRAM input
diodes into the fences beside their pins: the SRAM input nets went from
251 mm to 72 mm of wire and the routed slew and capacitance violations from
174 to 70, with setup at -2.99 ns against -2.48 ns. In seven units the fence rule
leaves 38 collar registers free, since the MBIST status chain hands their
read data to the next unit's `shift_in`, and `u_fold_b15`'s read registers
lay past the far side of its macro (`B_DOUT[17]` -2.05 ns routed); with them
in their fences, pnr22's placement stopped with DPL-0017, whose cause was not
found, so that change was reverted. pnr20's first ECO round repaired to
-1.52 ns on its estimates and read -2.82 ns (TNS -109 ns) on its extraction,
with 23 slew and capacitance violations; the worst paths are now the post
correlator's `next_start_q` and `u_fold_b7`'s fold loop (`runs/pnr19.rst`).
Sign-off's power item on pnr18's route, before any ECO cell or fill, read
58.96 mW on the workload case of that time, which folded about 70% of its
slots (clock tree 18.21 mW and registers 15.30 mW, against
37.49 and 31.01 mW in release 1.3; `runs/pnr16.rst`), under the 79.0 mW goal;
no final database has been measured. No figure of the gated design's drop,
DRC or LVS exists yet.

## What is closed and what is open

The design is not signed off, since only SIGNOFF PASS is. Closed in releases
1.1 to 1.3 (`runs/release-1.3.rst`): setup and hold in every mode at every
corner on the kit's views, parasitics of every net, electrical, DRC, LVS, drop
and the own checks. Open:

- release 2.0's layout (above): slack, clocks and electrical on pnr27, with
  the own `check-routed` and `hold-cells` rows (`signoff/pending`);
- the `top_layer` item of routing, a tool row: it counts the bond pads'
  TopMetal2 port pins as nets above Metal5. It stands with signoff 1.6d in
  releases 1.1 to 1.3, and `make check-routed` checks in its place that every
  signal and clock wire lies on Metal1 to Metal5;
- the metal-only ECO script has been tried only on a copy of release 1.3's
  database with one spare pair placed in a filler gap by hand: two inverters
  in series before a register input, 5 nets touched, no cell added, moved or
  resized, 0 router markers and 0 open nets, and no other net's wires changed
  (402 s of detailed routing at four threads). An earlier copy, with its spares
  in two other rows, left 2 Metal2 markers on nets it did not edit, whose cause
  was not found. No database with the flow's own spares has been routed yet.

Weaknesses that stay listed:

- the workload case's gap between integrations (INT_GAP 2494) is the
  smallest that the dump at eight lanes allows, 2 core cycles above a late
  start, so at fewer than eight lanes its second start is late and the run
  fails; the drop figure is therefore defined at eight lanes or more;
- the handshake bench runs at eight lanes only;
- in pnr27 no falling-edge flop launches into another clock in a chain, so
  the lockup latch on the uninverted clock behind one was built and simulated
  only on pnr26's placement (`runs/pnr27.rst`);
- the memory model has no fault that only a port A read sees, so no run
  reaches the collar's port A compare of the last March element;
- the traffic bench locks `smp_clk` to `clk_core` and drives bursts of up to
  one slot a core cycle, above the 50 MHz pin rate, and checks its records
  against its own model of the specification rather than `model/`;
- the clock correlators' gate stays open for two cycles after each fold, so
  it is open in about 0.6 of the workload's cycles.

Surviving mutants of the default draw on b255712 (27 of 30 and 16 of 20
caught), each without a test that catches it:

- `pc_lane` `flush_q` stuck at 1 in the lane clock enable: the lane then
  clocks every cycle, which costs power and changes no output;
- `cfg_regs` `release_q` and `post_corr` `record_channel_q` without reset:
  the first is loaded with 0 in the two core cycles that every reset holds,
  and the second is loaded by the first record after reset, always channel A;
- `mbist_ctrl` `state_q[1]` stuck at 1 in the FINISH decode of `mbist_fail`:
  the flag is loaded one state early, while the TAP still masks it;
- `post_corr` `due_q` set when `run` clears, which nothing reads while the
  chain flag is clear, and `open_a` without the free-record check, which the
  record spacing never reaches;
- the A19 collar's `read_a_access_q` stuck at 0, which no fault of the memory
  model shows (above).

## Running

The test command is `make ci`, which `.ci/run` calls after checking the tools.
It runs the model's self-checks and case check, the lock, design, bench,
coverage and mutants checks through `signoff` (with the extra bench runs), the
flow through placement (which stops on an unconstrained endpoint, a constraint
that names nothing, an illegal macro or an unconnected supply), the floorplan
check with the spare cells and its self-test, `signoff run --early` on the
placed database, and the scan stitching with its checks. The CI dry run of
ad4df97 passed from a clean clone with an empty HOME.

`make signoff` builds the design from an empty build: clock tree, routing,
the ECO round, fill cells, the GDS with seal ring and fill, the hand-off views
(`build/georgina/views`: LEF, Liberty and SPEF for each corner, netlist, SDC,
scan chain order and test-mode settings), our own checks (`check-floorplan`,
`check-scan`, `check-routed`, the shift simulation through every chain and the
four-state simulation, both on the final netlist), and then `signoff run` in
all five modes. pnr10 took 2 hours 40 minutes from an empty build to the end of
the ECO at seven threads, 25 minutes more to the own checks, and its sign-off
run took 97 minutes, 94 of them in the DRC decks. `make hold-cells` counts the
delay cells by crossing and gate, `make clock-report` gives insertion and skew
by clock and gate (`CLOCK_SPEF=estimate` for a database before routing),
`scripts/path_summary.tcl` lists the worst setup or hold endpoints of a
database with their clock latencies, and `make integration-figures` writes the figure tables of
`doc/integration.rst` from one build and its sign-off folder.

`make antenna-strict` runs a stricter copy of the kit's antenna deck on the
final GDS (`runs/antenna.rst`). It is not part of `make signoff` and takes
about half an hour on one core.

Other targets: `make synth floorplan scan pdn place grt image stitch cts route
eco finish gds picture views metal-eco`, the checks above with their
`-selftest` targets, `make early` and `make function`. `LANES`, `BUILD` and
`THREADS` can be set on the command line.

## Tools

- `signoff`, the project's sign-off command (only SIGNOFF PASS is signed off)
- OpenROAD, Yosys with `read_slang` and its ABC (`yosys-abc`), Verilator 5, Icarus Verilog
- KLayout and its Python module (`$PYTHON_EXE`)
- Python 3 with NumPy, for the reference model
- the IHP SG13G2 PDK in `$PDK_ROOT`, and the ORFS platform files in
  `$FLOW_HOME` for the technology LEF and RC settings
