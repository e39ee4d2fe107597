# Royan-CRF

Royan-CRF is the compressed-reference output formatter of an 8K video
decoder. It takes reference frames stored as fixed-rate compressed 8x4 blocks
on a 128-bit AXI4-Stream, parses them in four lanes, dequantizes and inverse
transforms them, predicts chroma from luma, and writes linear P010 raster
lines on a 128-bit AXI4-Stream for the write-back DMA. It is one hard block
on ASAP7 with two 64x256 and six 256x64 RAMs, closed at 943 ps (1.06 GHz) at
the SS corner.

![Placed layout](doc/images/placed.png)

Run P3 after placement and setup repair: input and dispatch (blue) and the
four lanes (orange, red, teal, green) in the west third, staging RAMs with
the dequantizer (pink) and the lanes' staging registers beside them, the row
pass (brown) and column pass (grey) between and east of them, the predictor
(light green), and the segment buffer logic and output (teal, magenta)
between the two rows of segment-buffer RAMs.

**Status: not signed off.** The RTL, the testbench, the reference model and
the physical flow through placement exist. Setup timing at placement misses
the clock (see the table). Clock tree, routing, GDS, IR drop and the full
sign-off run are open. Function figures come from commit `0b094e9` (the
sign-off command's bench on its RTL); placement figures from the runs named
in the last column, on the RTL of commit `bc8fb59` (run records in
[runs/](runs/runs.rst)).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with OCV | 943 ps, slack >= 0 | placed, ideal clock: -4.6 ps WNS, -0.052 ns TNS, 21 endpoints (open) | P3 |
| hold at FF | slack >= 0 | met before the clock tree; not judged after it (open) | P3 |
| throughput | at most 31.5 cycles per 8x8 area | 31.50 (25.20 with five lanes) | bench `workload` |
| latency | at most 64 cycles, identical for every segment | 57 on every counted segment of every run | bench, all runs |
| parse lanes | one symbol per cycle, no exception | single-cycle loop, no exception in either SDC; lane-loop slack 323.8 to 369.6 ps placed | P3 |
| SLVT share | at most 25% of cells | 21.7% | P3 |
| outline | 2:1 rectangle, 54% starting utilization | core 285.12 x 141.48 um (2.015:1), 54.31%; die 291.60 x 147.96 um | synthesis of `bc8fb59` (P3 ran on the earlier 280.80 x 139.32 um core) |
| cells | about 50,000 (estimate) | 121,748 at four lanes, 126,394 at five; four lanes kept | synthesis of `bc8fb59` (S3, S3-5) |
| RAMs | two 64x256, six 256x64 | 7,326 um2 of RAMs, all eight placed | floorplan |
| modes | func and scan shift at 100 MHz | both SDCs pass the sign-off constraint checks before routing; shift not timed after a tree (open) | `signoff run --early` in CI |
| static IR drop | at most 3% per rail | not run (open) | |
| DRC, LVS, antennas | clean | not run (open) | |
| mutants | 26 of 30, 14 of 20 control | passed (two survivors, see doc/verification.rst) | `signoff run --only mutants` |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | `signoff run --only coverage` |

## Use

The test command, also run by CI:

    make ci

It checks that the bench vectors are current, runs the model tests, runs the
sign-off command on the design description, the bench and the mutants, repeats
the throughput and latency runs with five lanes, takes the flow through global
placement, and checks the placed floorplan and constraints.

Other targets:

| target | what it does |
|---|---|
| `make cases` | regenerates the bench vectors from the reference model |
| `make function` | sign-off of design description, bench and mutants |
| `make flow-place` | synthesis, floorplan and placement |
| `make flow-place-report` | timing, utilization and the layout picture of the placed design |
| `make signoff` | the full sign-off run (needs a routed database, not built yet) |

## Tools

The project needs the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and Python 3 with
numpy and pytest. CI installs pytest; the rest comes with the machine.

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
