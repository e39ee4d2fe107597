# Royan-CRF

Royan-CRF is the compressed-reference output formatter of an 8K video
decoder. It takes reference frames stored as fixed-rate compressed 8x4 blocks
on a 128-bit AXI4-Stream, parses them in four lanes, dequantizes and inverse
transforms them, predicts chroma from luma, and writes linear P010 raster
lines on a 128-bit AXI4-Stream for the write-back DMA. It is one hard block
on ASAP7 with two 64x256 and six 256x64 RAMs, built for 943 ps (1.06 GHz) at
the SS corner.

![Placed layout](doc/images/placed.png)

Run P3 after placement and setup repair: input and dispatch (blue) and the
four lanes (orange, red, teal, green) in the west third, staging RAMs with
the dequantizer (pink) and the lanes' staging registers beside them, the row
pass (brown) and column pass (grey) between and east of them, the predictor
(light green), and the segment buffer logic and output (teal, magenta)
between the two rows of segment-buffer RAMs.

**Status: not signed off.** The RTL is frozen at commit `8583d40`. Its first
full pass (run R2) has been through placement, clock tree and global routing,
and the sign-off command's function and logic checks passed on its netlist.
Detailed routing, GDS and the layout, timing, power, IR and deck checks of the
sign-off command have not completed on it yet, so no timing after routing,
DRC, LVS or IR figure exists. Function figures come from commit `8583d40`;
flow figures from run R2 on that commit's RTL with the hooks of commit
`ec7ecfc` (run records in [runs/](runs/runs.rst)).

RTL freeze: commit `8583d40`. From then on an RTL change needs a reason from
a report, a review finding or a failing test, recorded with it. The outline is
fixed at freeze: die 288.144 x 147.96 um, core 281.664 x 141.48 um
(39,851 um2, 524 rows, aspect 1.991), 53.44% utilization at floorplan with
the frozen RTL's synthesis.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with OCV | 943 ps, slack >= 0 | global route, flow estimate: -24.5 ps WNS, -0.132 ns TNS (open) | R2 |
| hold at FF | slack >= 0 | global route, flow estimate: +3.5 ps | R2 |
| throughput | at most 31.5 cycles per 8x8 area | 31.50 (25.20 with five lanes) | bench `workload` |
| latency | at most 64 cycles, identical for every segment | 57 on every counted segment of every run | bench, all runs |
| parse lanes | one symbol per cycle, no exception | single-cycle loop, no exception in either SDC; loop slack 253.5 to 300.1 ps after the tree, placement estimate | R2, `make report-lane-loops` |
| SLVT share | at most 25% of cells | 22.6% of 124,316 cells after the tree | R2, `make check-vt-mix` |
| outline | 2:1 rectangle, 54% starting utilization | core 281.664 x 141.48 um (1.991:1), 53.44% | R2, `make check-floorplan` |
| cells | about 50,000 (estimate) | 114,429 synthesized, 124,316 after the tree and hold repair | R2 |
| RAMs | two 64x256, six 256x64 | 7,326 um2 of RAMs, all eight placed | R2 |
| modes | func and scan shift at 100 MHz | both SDCs pass the sign-off constraint checks at global route (`--early`); not timed on the routed design (open) | R2 |
| scan | 8 chains, about equal | 8 chains of 1,069 to 1,070 flops, shift simulation passes on the netlist after global route | R2, `make scan-sim` |
| reset | no control output unknown after reset | passes (four-state Icarus run) | `make reset-x` |
| static IR drop | at most 3% per rail | not run (open) | |
| DRC, LVS | clean | not run (open) | |
| mutants | 26 of 30, 14 of 20 control | passed (four survivors, see doc/verification.rst) | R2 logic run |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | R2 logic run |
| logic sign-off | netlist equal to synthesis and RTL | size, structure, crossings, equiv, gatesim, rtl pass | R2 logic run |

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
| `make flow-final` | the flow to GDS: clock tree, global and detailed route, fill, final reports |
| `make signoff` | rebuilds to GDS, then runs the own checks and the full sign-off (`make signoff-checks` runs the checks alone) |
| `make handoff` | GDS, LEF, netlist, SPEF, SDCs and one timing model per corner in `build/handoff/` |
| `make reset-x`, `make scan-sim` | four-state reset run, scan shift simulation (each has a `-selftest` target) |
| `make check-vt-mix`, `make report-clock-tree`, `make report-lane-loops` | SLVT share, clock insertion and skew, lane loop paths on the final database (each has a `-selftest` target) |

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
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, floorplan, verification, integration notes, review table |
| `runs/` | run table and run records |
