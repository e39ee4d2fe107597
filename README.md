# Royan-CRF

Royan-CRF is the compressed-reference output formatter of an 8K video
decoder. It takes reference frames stored as fixed-rate compressed 8x4 blocks
on a 128-bit AXI4-Stream, parses them in four lanes, dequantizes and inverse
transforms them, predicts chroma from luma, and writes linear P010 raster
lines on a 128-bit AXI4-Stream for the write-back DMA. It is one hard block
on ASAP7 with two 64x256 and six 256x64 RAMs, built for 943 ps (1.06 GHz) at
the SS corner.

![Routed layout](doc/images/routed.png)

Run R7 after detailed routing (GDS, signal layers M2 to M7 with the power
straps on M5 to M7; `make routed-picture`). The blank areas are the RAMs,
which are empty cells in the GDS: the two staging RAMs in the middle third
against the north and south edges, and the six segment-buffer RAMs in the
east third. The placed picture with the units coloured is
[doc/images/placed.png](doc/images/placed.png) (run P3).

## Status: not signed off

The latest clean rebuild is run R7: `make signoff` on a fresh clone of
commit `0363d3e` with an empty build folder (2 h 40 min to GDS at 8 threads,
then the own checks and the sign-off). **R7 ends in SIGNOFF FAIL on one
check, slack: hold of input-port paths** misses by up to 15.8 ps at FF on
104 paths (97 of them `s_axis_tdata` into `u_input/beat_data`), and by up
to 21.3 ps at SS (`scan_in[4]` into a chain's first flop). The other 27
checks pass, among them routing, DRC, LVS and slew, and so do all six own
checks. The cause is in the flow: after the tree it times the ports against
the register that the constraints chose at the tree step, on the placement
estimate, as the one at the mean clock arrival, while the sign-off counts
from the mean of the routed tree, where the input registers arrive 40 ps
late (run record R7). The fix, reading the constraints again at global
route and in the ECO session with a hold margin on port paths, is not yet
made or run.

Release 1.0 is not declared. The release candidate was commit `1b26aff`
(run R6, the same one command on a clean clone): it failed routing, DRC and
LVS, because the ECO stage's extraction removed the router's 204,738
patches, and slew at FF on one 102-sink net; `signoff run --release` on its
database failed on the same checks. R7 carries the fixes for both, and an
SLVT recovery step that holds the share at 24% (run records R6 and R7;
R6b is R6's routed database through the corrected ECO stage). `make
handoff` ran in full in R6's clean checkout, and its 54-row check of the
views against the floorplan and the sign-off passes
([doc/integration.rst](doc/integration.rst), figures from R6); those views
come from a database that is not signed off.

Figures below are from R7 (commit `0363d3e`) unless a row names another
run; run records are in [runs/](runs/runs.rst), report excerpts in
[runs/excerpts/](runs/excerpts), and [runs/signoff.csv](runs/signoff.csv)
is R7's record. RTL freeze: commit `8583d40`; the outline is fixed at
freeze: die 288.144 x 147.96 um, core 281.664 x 141.48 um (39,851 um2, 524
rows, aspect 1.991), 53.44% utilization at floorplan.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with OCV | 943 ps, slack >= 0 | +11.6 ps at SS (routed base before the ECO stage: -9.8 ps); +184.0 ps TT, +250.3 ps FF | R7, `make signoff` |
| hold | slack >= 0 | **fails**: -15.8 ps at FF (104 input-port paths), -17.6 ps TT, -21.3 ps SS, both modes; R6: +0.8 ps at FF | R7 |
| throughput | at most 31.5 cycles per 8x8 area | 31.50 (25.20 with five lanes) | bench `workload`, R7 |
| latency | at most 64 cycles, identical for every segment | 57 on each of the 6 segments of the sustained run ([list](runs/latency_segments.rst)) | R7 |
| parse lanes | one symbol per cycle, no exception | single-cycle loop, no exception in either SDC; loop slack 203.2 to 231.1 ps at SS, extracted ([lane report](runs/lane_report.rst)) | R7, `make report-lane-loops` |
| SLVT share | at most 25% of cells | 24.0% of 116,048 cells (R6: 25.1%, before the recovery step) | R7, `make check-vt-mix` |
| outline | 2:1 rectangle, 54% starting utilization | core 281.664 x 141.48 um (1.991:1), 53.44%; die 42,634 um2 (goal at most 42,634) | R7 |
| cells | about 50,000 (estimate) | 114,421 synthesized, 116,048 placed and routed (fill and taps aside) | R7 |
| RAMs | two 64x256, six 256x64 | 7,326 um2 of RAMs, all eight placed | R7 |
| modes | func and scan shift at 100 MHz | both timed at SS, TT and FF; shift setup +4.75 ns or more; hold as above | R7 |
| scan | 8 chains, about equal | 8 chains of 1,069 to 1,070 flops; the shift simulation passes on the final netlist | R7, `make scan-sim` |
| clock tree | one tree from `clk`, skew and insertion reported | register late arrival 344.4 to 417.5 ps at SS, skew 73.1 ps (53.6 ps at FF); hold buffers 1,358 by the repairs' count (R2: 10,189) | R7, `make report-clock-tree` |
| reset | no control output unknown after reset | passes (four-state Icarus run) | R7, `make reset-x` |
| static IR drop | at most 3% per rail | VDD 1.915% (13.4 mV), VSS 1.495% (10.5 mV) | R7 |
| power | reported | 61.47 mW at TT on the workload run, 37.32 mW of it in the RAMs | R7 |
| DRC, LVS | clean | router and sign-off routing check 0 violations; deck 0 markers in judged rules on 87 of 435 windows (29,018 in 17 rules that stock blocks break too, not judged); LVS trace 0 shorts, 0 opens | R7 |
| slew | Liberty limits | 0 pins over; worst 296.1 ps at SS, 244.7 ps at FF (R6: 20 pins over at FF) | R7 |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 (four survivors, see doc/verification.rst) | R7 |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | R7 |
| logic sign-off | netlist equal to synthesis and RTL | size, structure, crossings, equiv, gatesim, rtl pass | R7 |

Weaknesses that pass today: register skew is 73.1 ps at SS, far from the
40 ps aimed at, and the tree step sets the RAM clocks on the placement
estimate, which put one segment-buffer RAM 58 ps before the register mean
once routed in R6; the input-port
registers sit 40.0 ps after the mean, near the sign-off's 47.2 ps port-skew
limit; the DRC deck runs on 87 sampled windows of 435, which do not cover
the die; the hand-off views were written from R6's database, which is not
signed off; the rtl proof leaves 10 of 27,137 compare points (predictor
`mean`) to random cycles; the cell count is 2.3 times the 50,000 estimate.

CI (`make ci`) took 11 min 33 s on a clean clone of commit `71ebf01` with an
empty HOME and the machine's 15 cores to itself, and 16 min 6 s for
`c1ef3ac` pinned to 6 cores beside run R7: synthesis about 6 min and global
placement about 5 min of it, with the function checks beside them.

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
