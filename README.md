# Royan-CRF

Royan-CRF is the compressed-reference output formatter of an 8K video
decoder. It takes reference frames stored as fixed-rate compressed 8x4 blocks
on a 128-bit AXI4-Stream, parses them in four lanes, dequantizes and inverse
transforms them, predicts chroma from luma, and writes linear P010 raster
lines on a 128-bit AXI4-Stream for the write-back DMA. It is one hard block
on ASAP7 with two 64x256 and six 256x64 RAMs, built for 943 ps (1.06 GHz) at
the SS corner.

![Routed layout](doc/images/routed.png)

Run R2 after detailed routing (GDS, signal layers M2 to M7 with the power
straps on M5 to M7). The blank areas are the RAMs, which are empty cells in
the GDS: the two staging RAMs in the middle third against the north and
south edges, and the six segment-buffer RAMs in the east third. The placed
picture with the units coloured is [doc/images/placed.png](doc/images/placed.png)
(run P3). `make routed-picture` draws the routed one from the final GDS.

**Status: not signed off.** The RTL is frozen at commit `8583d40`. Its first
full pass (run R2) is routed with no router violation and streamed to GDS.
The sign-off command's function, logic, placement, grid, macro, parasitic,
corner, clock, constraint and exception checks pass on it. Setup at SS
misses by 34.9 ps on 76 endpoints and slew is over on nine pins. Hold is met
at every corner in both modes. The
routing, antenna, power, IR, DRC, LVS and record checks have not yet run on
R2. Function figures come from commit `8583d40`; flow figures from run R2 on
that commit's RTL with the hooks of commit `ec7ecfc` (run records in
[runs/](runs/runs.rst), report excerpts in [runs/excerpts/](runs/excerpts)).

RTL freeze: commit `8583d40`. From then on an RTL change needs a reason from
a report, a review finding or a failing test, recorded with it. The outline is
fixed at freeze: die 288.144 x 147.96 um, core 281.664 x 141.48 um
(39,851 um2, 524 rows, aspect 1.991), 53.44% utilization at floorplan with
the frozen RTL's synthesis.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with OCV | 943 ps, slack >= 0 | routed, extracted: -34.9 ps WNS, 76 of 17,931 endpoints, -0.917 ns (open) | R2, `signoff run --only slack` |
| hold at FF | slack >= 0 | routed: +2.2 ps at FF, +19.0 ps at SS, both modes | R2, `signoff run --only slack` |
| throughput | at most 31.5 cycles per 8x8 area | 31.50 (25.20 with five lanes) | bench `workload` |
| latency | at most 64 cycles, identical for every segment | 57 on every counted segment of every run | bench, all runs |
| parse lanes | one symbol per cycle, no exception | single-cycle loop, no exception in either SDC; routed loop slack 370.8 to 393.3 ps, own report not yet checked against sign-off paths (its wire delays read 0) | R2, `make report-lane-loops` |
| SLVT share | at most 25% of cells | 22.9% of 124,937 cells, routed | R2, `make check-vt-mix` |
| outline | 2:1 rectangle, 54% starting utilization | core 281.664 x 141.48 um (1.991:1), 53.44% | R2, `make check-floorplan` |
| cells | about 50,000 (estimate) | 114,429 synthesized, 124,937 routed (fill and taps aside) | R2 |
| RAMs | two 64x256, six 256x64 | 7,326 um2 of RAMs, all eight placed | R2 |
| modes | func and scan shift at 100 MHz | both timed routed at SS, TT and FF; shift setup +4.74 ns or more, hold met | R2 |
| scan | 8 chains, about equal | 8 chains of 1,069 to 1,070 flops, shift simulation passes on the netlist after global route | R2, `make scan-sim` |
| reset | no control output unknown after reset | passes (four-state Icarus run) | `make reset-x` |
| static IR drop | at most 3% per rail | not run on R2 (open) | |
| DRC, LVS | clean | router: 0 violations; DRC and LVS decks not run on R2 (open) | R2 |
| mutants | 26 of 30, 14 of 20 control | passed (four survivors, see doc/verification.rst) | R2 logic run |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | R2 logic run |
| logic sign-off | netlist equal to synthesis and RTL | size, structure, crossings, equiv, gatesim, rtl pass | R2 logic run |
| slew | Liberty limits | 4 pins over at SS (by up to 19 ps), 5 at FF (by up to 2 ps) (open) | R2, `signoff run --only electrical` |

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
| `signoff/` | sign-off configuration, locked limits and the generated IR feed points |
| `doc/` | specification, interface, floorplan, verification, integration notes, review table |
| `runs/` | run table and run records |
