# Royan-CRF

Royan-CRF is the compressed-reference output formatter of an 8K video
decoder. It takes reference frames stored as fixed-rate compressed 8x4 blocks
on a 128-bit AXI4-Stream, parses them in four lanes, dequantizes and inverse
transforms them, predicts chroma from luma, and writes linear P010 raster
lines on a 128-bit AXI4-Stream for the write-back DMA. It is one hard block
on ASAP7 with two 64x256 and six 256x64 RAMs, built for 943 ps (1.06 GHz) at
the SS corner.

![Routed layout](doc/images/routed.png)

Run R6b after detailed routing (GDS, signal layers M2 to M7 with the power
straps on M5 to M7; `make routed-picture`). The blank areas are the RAMs,
which are empty cells in the GDS: the two staging RAMs in the middle third
against the north and south edges, and the six segment-buffer RAMs in the
east third. The placed picture with the units coloured is
[doc/images/placed.png](doc/images/placed.png) (run P3).

## Status: not signed off

Release 1.0 was to be commit `1b26aff`, rebuilt and signed off from a clean
checkout by the one command `make signoff` (run R6: a fresh clone with an
empty build folder, 2 h 40 min to GDS at 8 threads, then the own checks and
the sign-off). **R6 ends in SIGNOFF FAIL**, so the block is not signed off
and no release is declared. `signoff run --release` on the same database
fails on the same checks (run record R6). `make handoff` ran in full in the
same clean checkout after `make signoff`, reusing every stage, and its
54-row check of the views against the floorplan and the sign-off passes
([doc/integration.rst](doc/integration.rst)); the views come from a
database that is not signed off. What failed, and what has changed since:

- **routing, drc, lvs** (42,106 routing findings, 36,953 deck markers in
  judged rules, 13 wires missing from the GDS): the ECO stage extracted the
  wires inside the session that wrote its database, and
  `extract_parasitics` removed the router's 204,738 patches. Fixed in
  commit `0363d3e` (extraction in a session of its own). R6b is R6's routed
  database through the corrected ECO stage and the finishing steps:
  its sign-off passes routing (0 violations), DRC (0 markers in judged
  rules on 87 of 435 windows) and LVS, 28 checks in all, and fails only on
  the slew below.
- **electrical, slew at FF** (20 pins of one 102-sink net in the output
  unit, up to 333.7 ps against 320 ps; SS and TT pass): the placement
  estimate put the net at half its extracted slew, beyond any repair
  margin. Nets over 48 sinks are now split in the flow (commit `bb42360`),
  not yet through a whole flow. This is the third attempt on the slew class
  (R3 driver swaps, R4 buffers with reroute, R6 margins), so its rows stand
  in [signoff/pending](signoff/pending).
- **SLVT share** (own check, 25.1% against 25%): the ECO stage now returns
  slack-rich SLVT cells to LVT down to 24% (commit `bb42360`; 24.00% in R6b).

Run R7, a clean `make signoff` of commit `0363d3e` with all three fixes,
was started in the session that wrote this README and had not ended
when it was committed; it has no record yet.

Figures below are from R6 (commit `1b26aff`) unless a row names R6b; run
records are in [runs/](runs/runs.rst), report excerpts in
[runs/excerpts/](runs/excerpts), and [runs/signoff.csv](runs/signoff.csv)
is R6's record. RTL freeze: commit `8583d40`; the outline is fixed at
freeze: die 288.144 x 147.96 um, core 281.664 x 141.48 um (39,851 um2, 524
rows, aspect 1.991), 53.44% utilization at floorplan.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with OCV | 943 ps, slack >= 0 | +1.6 ps at SS (routed base before the ECO stage: -23.5 ps, 98 endpoints); +136.6 ps TT, +182.4 ps FF | R6, `make signoff` |
| hold | slack >= 0 | +0.8 ps at FF, +5.7 ps TT, +11.4 ps SS, both modes | R6 |
| throughput | at most 31.5 cycles per 8x8 area | 31.50 (25.20 with five lanes) | bench `workload`, R6 |
| latency | at most 64 cycles, identical for every segment | 57 on each of the 6 segments of the sustained run ([list](runs/latency_segments.rst)) | R6 |
| parse lanes | one symbol per cycle, no exception | single-cycle loop, no exception in either SDC; loop slack 220.3 to 263.0 ps at SS, extracted ([lane report](runs/lane_report.rst)) | R6, `make report-lane-loops` |
| SLVT share | at most 25% of cells | 25.1% of 116,437 cells (fails); 24.00% in R6b | R6, R6b, `make check-vt-mix` |
| outline | 2:1 rectangle, 54% starting utilization | core 281.664 x 141.48 um (1.991:1), 53.44%; die 42,634 um2 (goal at most 42,634) | R6 |
| cells | about 50,000 (estimate) | 114,421 synthesized, 116,437 placed and routed (fill and taps aside) | R6 |
| RAMs | two 64x256, six 256x64 | 7,326 um2 of RAMs, all eight placed | R6 |
| modes | func and scan shift at 100 MHz | both timed at SS, TT and FF; shift setup +4.69 ns or more, hold met | R6 |
| scan | 8 chains, about equal | 8 chains of 1,069 to 1,070 flops; the shift simulation passes on the final netlist | R6, `make scan-sim` |
| clock tree | one tree from `clk`, skew and insertion reported | register late arrival 328.8 to 424.7 ps at SS, skew 95.9 ps (71.1 ps at FF); hold buffers 1,074 by the repairs' count (R2: 10,189) | R6, `make report-clock-tree` |
| reset | no control output unknown after reset | passes (four-state Icarus run) | R6, `make reset-x` |
| static IR drop | at most 3% per rail | VDD 1.921% (13.4 mV), VSS 1.494% (10.5 mV) | R6 |
| power | reported | 61.62 mW at TT on the workload run, 37.32 mW of it in the RAMs | R6 |
| DRC, LVS | clean | R6 fails (patches lost, see above); R6b passes: sign-off routing check 0 violations, deck 0 markers in judged rules on 87 of 435 windows (29,215 in 17 rules that stock blocks break too, not judged), LVS trace 0 shorts and 0 opens | R6, R6b |
| slew | Liberty limits | 20 pins over at FF by up to 13.7 ps, both modes (open); SS 315.2 ps and TT 318.0 ps pass | R6 |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 (four survivors, see doc/verification.rst) | R6 |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | R6 |
| logic sign-off | netlist equal to synthesis and RTL | size, structure, crossings, equiv, gatesim, rtl pass | R6 |

Weaknesses that pass today: register skew is 95.9 ps at SS, far from the
40 ps aimed at, and the tree step sets the RAM clocks on the placement
estimate, which put segment-buffer RAM 5 58 ps before the register mean
once routed, so its write side holds the worst setup path (+1.6 ps); the DRC deck runs on
87 sampled windows of 435, which do not cover the die; the hand-off views
were written from R6's database, whose GDS and routing fail sign-off; the
rtl proof leaves 10 of 27,137 compare points (predictor `mean`) to random
cycles; the cell count is 2.3 times the 50,000 estimate.

CI (`make ci`) took 16 min 6 s on a clean clone of commit `c1ef3ac` with an
empty HOME, pinned to 6 cores beside run R7 (14 min 56 s for `1b26aff`
beside R6): synthesis about 6 min and global placement about 5 min of it,
with the function checks beside them.

## Use

The test command, also run by CI:

    make ci

It checks that the bench vectors are current, runs the model tests, runs the
sign-off command on the design description, the bench, the mutants and
coverage, repeats the throughput and latency runs with five lanes, runs the
four-state reset run and its self-test, takes the flow through global
placement, and checks the placed floorplan, the constraints and the IR feed
points.

Other targets:

| target | what it does |
|---|---|
| `make cases` | regenerates the bench vectors from the reference model |
| `make function` | sign-off of design description, bench, mutants and coverage |
| `make flow-place` | synthesis, floorplan and placement |
| `make flow-place-report` | timing, utilization and the layout picture of the placed design |
| `make flow-final` | the flow to GDS: clock tree, global and detailed route, the timing ECO (`make flow-eco`), fill, final reports |
| `make signoff` | rebuilds to GDS, then runs the own checks and the full sign-off (`make signoff-checks` runs the checks alone) |
| `make handoff` | GDS, LEF, netlist, SPEF, SDCs and one timing model per corner in `build/handoff/` |
| `make reset-x`, `make scan-sim` | four-state reset run, scan shift simulation (each has a `-selftest` target) |
| `make check-vt-mix`, `make report-clock-tree`, `make report-lane-loops` | SLVT share, clock insertion and skew, lane loop paths on the final database (each has a `-selftest` target) |
| `make report-path-groups`, `make report-ram-slacks`, `make report-cell-census` | worst path of each unit's group, each RAM's clock arrival and read, write and hold slack, cells by the step that added them and the cells on clock nets (reports on the final database, or `OWN_ODB`) |

## Tools

The project needs the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and Python 3 with
numpy and pytest. CI installs pytest; the rest comes with the machine. Only
SIGNOFF PASS from the `signoff` command counts as signed off.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and RAM behaviour models |
| `model/` | reference model, encoder and vector generator |
| `tests/cases/` | bench vectors written by `model/gen_cases.py` |
| `flow/` | ORFS configuration, constraints by mode, floorplan, grid, pin and scan scripts |
| `scripts/` | own checks beside sign-off |
| `signoff/` | sign-off configuration, locked limits and the generated IR feed points |
| `doc/` | specification, interface, floorplan, verification, integration notes, review table |
| `runs/` | run table and run records |
