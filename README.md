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
south edges, and the six segment-buffer RAMs in the east third. R3 changed
no wire of it, only cells' threshold flavour and the pin shapes. The placed
picture with the units coloured is [doc/images/placed.png](doc/images/placed.png)
(run P3). `make routed-picture` draws the routed one from the final GDS.

**Status: not signed off.** The full sign-off of run R3 ends in SIGNOFF
FAIL with 27 checks passing and one failing: electrical, where 4 pins of
one net in lane 0 are over the 0.32 ns slew limit at SS (by up to
18.6 ps), in both modes. Its two rows (mode func and mode shift) are the whole of
[signoff/pending](signoff/pending). Setup and hold are met at every corner
in both modes, and DRC, LVS, routing, IR drop and power pass.

R3 is the routed R2 (RTL of commit `8583d40`, hooks of commit `ec7ecfc`)
after the timing ECO stage of commit `556c546` (510 cells swapped to
their SLVT twins, pins narrowed) and the stock finishing steps. Function
figures come from commit `8583d40`; flow and sign-off figures from the full
sign-off run on R3 (run records in [runs/](runs/runs.rst), report excerpts
in [runs/excerpts/](runs/excerpts), figures in
[runs/signoff.csv](runs/signoff.csv)). A rebuild from this commit draws the
pins 0.024 um across from the floorplan on, where R2 drew them at 0.048 um
and R3 narrowed them, so its routing will not repeat R2's to the wire.

RTL freeze: commit `8583d40`. From then on an RTL change needs a reason from
a report, a review finding or a failing test, recorded with it. The outline is
fixed at freeze: die 288.144 x 147.96 um, core 281.664 x 141.48 um
(39,851 um2, 524 rows, aspect 1.991), 53.44% utilization at floorplan with
the frozen RTL's synthesis.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with OCV | 943 ps, slack >= 0 | +10.1 ps at SS (R2 before the ECO: -34.9 ps, 76 endpoints); +149.3 ps TT, +196.5 ps FF | R3, `signoff run` |
| hold at FF | slack >= 0 | +2.2 ps at FF, +7.9 ps TT, +19.0 ps SS, both modes | R3, `signoff run` |
| throughput | at most 31.5 cycles per 8x8 area | 31.50 (25.20 with five lanes) | bench `workload` |
| latency | at most 64 cycles, identical for every segment | 57 on every counted segment of every run | bench, all runs |
| parse lanes | one symbol per cycle, no exception | single-cycle loop, no exception in either SDC; routed loop slack 225.7 to 275.6 ps at SS with extracted wires | R3, `make report-lane-loops` |
| SLVT share | at most 25% of cells | 23.3% of 124,937 cells, routed | R3, `make check-vt-mix` |
| outline | 2:1 rectangle, 54% starting utilization | core 281.664 x 141.48 um (1.991:1), 53.44% | R2, `make check-floorplan` |
| cells | about 50,000 (estimate) | 114,429 synthesized, 124,937 routed (fill and taps aside) | R3 |
| RAMs | two 64x256, six 256x64 | 7,326 um2 of RAMs, all eight placed | R3 |
| modes | func and scan shift at 100 MHz | both signed off at SS, TT and FF; shift setup +4.74 ns or more, hold met | R3, `signoff run` |
| scan | 8 chains, about equal | 8 chains of 1,069 to 1,070 flops; the shift simulation passes on the final netlist | R3, `make scan-sim` |
| clock tree | one tree from `clk`, skew and insertion reported | late insertion 340.3 to 439.9 ps at SS, skew 99.6 ps (94.4 ps over registers) | R3, `make report-clock-tree` |
| reset | no control output unknown after reset | passes (four-state Icarus run) | `make reset-x` |
| static IR drop | at most 3% per rail | VDD 1.917% (13.4 mV), VSS 1.493% (10.5 mV) | R3, `signoff run` |
| power | reported | 61.64 mW at TT on the workload run, 37.3 mW of it in the RAMs | R3, `signoff run` |
| DRC, LVS | clean | deck: 0 markers on 87 of 435 windows, and 0 on a second draw (`--seed 2`); LVS traced (no device deck for the kit): 0 shorts, 0 opens; router 0 violations | R3, `signoff run` |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 (four survivors, see doc/verification.rst) | R3, `signoff run` |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | R3, `signoff run` |
| logic sign-off | netlist equal to synthesis and RTL | size, structure, crossings, equiv, gatesim, rtl pass | R3, `signoff run` |
| slew | Liberty limits | 4 pins over at SS by up to 18.6 ps, both modes (open); 0 at TT and FF | R3, `signoff run` |

Open, with reasons: the slew item above (its driver is already the fastest
twin of its cell, so it needs a larger driver or a buffer with new routing).
Two attempts are recorded in [runs/r3_timing_eco.rst](runs/r3_timing_eco.rst):
driver swaps, which cleared the FF misses only, and buffers with a reroute
of three nets (run R4), which cleared the slew but left those nets and the
`clk` port net open, with no router violation; that step is not in the
flow.
Weaknesses that pass today: hold repair added 10,189 buffers in R2, because
gated and ungated branches of the tree are 80 to 250 ps apart; the DRC deck
ran on two draws of 87 sampled windows of 435, which do not cover the die;
`make handoff` itself, which rebuilds first, has not been run (its timing
views and LEF were written from R3 by the same commands, one corner a
session: clock to `m_axis_tvalid` 570 ps in the slow view, 335 ps in the
fast one); the rtl proof leaves 10 of 27,137 compare
points (predictor `mean`) to random cycles; the cell count is 2.3 times the
50,000 estimate.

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
