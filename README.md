# Royan-CRF

Royan-CRF is the compressed-reference output formatter of an 8K video
decoder. It takes reference frames stored as fixed-rate compressed 8x4 blocks
on a 128-bit AXI4-Stream, parses them in four lanes, dequantizes and inverse
transforms them, predicts chroma from luma, and writes linear P010 raster
lines on a 128-bit AXI4-Stream for the write-back DMA. It is one hard block
on ASAP7 with two 64x256 and six 256x64 RAMs, built for 943 ps (1.06 GHz) at
the SS corner.

![Signed-off layout](doc/images/layout.png)

Run R21's final database (release 1.3, commit `8be6630`), drawn by `make
layout-picture`. Cells are coloured by unit. From west to
east they are the input, configuration and dispatch with the four parse
lanes and the staging logic, the dequantizer and the row transform around
the two staging RAMs, the column transform and the predictor, and the
segment buffer and the output between the two rows of segment-buffer RAMs.
Clock-tree cells are black and repair and port buffers grey. Each RAM is
outlined in its hatched keep-out. The input stream (`s_axis_*`) enters on
the west edge, the output stream (`m_axis_*`) leaves on the east edge, and
`clk`, `rst_n` and the scan pins are on the south edge. The routed metal
of the same run is in [doc/images/routed.png](doc/images/routed.png)
(`make routed-picture`).

## Status: release 1.3 (commit `8be6630`, run R21) signed off

| version | commit | run | verdict |
|---|---|---|---|
| 1.3 | `8be6630` | R21 | SIGNOFF PASS, 27 checks with the nine goals; `--release` SIGNOFF PASS, 29 checks; hand-off check 54 of 54 |

Release 1.3 is commit `8be6630`: its checkout rebuilds it with `make
signoff`. The commits after it change no input of the flow. They add the
run's record, lane report, latency list, excerpts, pictures and documents,
the script that prints the integration notes' figures (`make
integration-figures`), and a rounding allowance in the lane report's
slack comparison.

Release 1.3 has release 1.2's ports, outline, RAMs, clock, constraints,
limits and goals. A terminating beat is taken only if, with the output
ready from then on, every drain before the new segment's ends by cycle 54
and the new segment's bank is free in time for its blocks (specification,
"Input acceptance" and "Tile-to-raster"), so a segment that finds the
output ready from its terminating beat to its first beat leaves `LATENCY`
= 57 cycles after that beat, also after an output stall. The bench run
`chain` shows it (design review, row L1, and
[verification](doc/verification.rst)): a W = 256, a W = 32 and a W = 8
segment with the output stalled for 52 cycles after the second one's
terminating beat (the third leaves 57 cycles after its terminating beat,
which waits 105 cycles after the second one's), then 72 segments at full
input with random stalls after terminating beats. Every segment that
finds the output ready leaves 57 cycles after its terminating beat, at
four lanes and at five, and the W = 8 run `narrow` keeps 31.50 cycles per
area at four lanes and 25.20 at five. The sign-off bench holds at most
twelve runs, all of them taken, so `chain` runs on a top of its own
(`tb/royan_crf_chain_tb.sv`): in the sign-off's coverage and mutant checks
as an extra bench, in CI (`make bench-chain`, `make bench-lanes5`), and
on R21's synthesized and final netlists by hand (run record R21); the
sign-off's bench and gate-level checks do not run it.

In the flow, release 1.3 gives a register that the tree builder leaves on
a net of tree buffers, far from every leaf, a leaf buffer of its own
(floorplan notes, "Clocks"), and the ECO stage's clock trim reads both
corners.

Run R21 ([run record R21](runs/r21_release.rst)) is `make signoff
THREADS=8 SIGNOFF_ARGS=--record` in a clone of `8be6630` whose build
folder started as a copy of R20's. The stage digests kept synthesis,
floorplan and placement, which read no file that changed, and the tree
step and every stage after it ran anew (4 h 32 min to the verdict; detailed
route 2 h 13 min at a 35.7 GB peak). No run has rebuilt `8be6630` from an
empty build folder; such a run of `19e2f91` (R20) took 5 h 43 min. R21 ends
in **SIGNOFF PASS for `royan_crf`: 27 checks pass** in modes func and
shift at SS, TT and FF, with the locked limits and all nine goals of 1.1
([summary](runs/excerpts/r21_summary.txt)). Its `--record` wrote
[runs/signoff.csv](runs/signoff.csv). `signoff run signoff/royan_crf.toml -D flow=<R21's build>/flow -D
variant=eco --release` on R21's database, from the project's checkout
beside the locked files with R21's record, ends in **SIGNOFF PASS**: 29
checks pass, the lock check (3 of 3) and the record check (19 of 19)
among them ([status lines](runs/excerpts/r21_release.txt)). All eight own
checks pass. `make handoff-links handoff-sdc handoff-models
handoff-netlist HANDOFF_RUN=R21` and `make handoff-check` in R21's clone:
HANDOFF CHECK PASS, 54 of 54 rows
([excerpt](runs/excerpts/r21_handoff_check.rpt)); the
[integration notes](doc/integration.rst) give R21's figures.

Its [lane report](runs/lane_report.rst) and [per-segment latency
list](runs/latency_segments.rst) are generated from R21's final database
and sign-off bench. The ECO stage is the flow's scripted stage (`make
flow-eco`), and there is no separate ECO script or metal patch.

Figures of release 1.3, from R21 (commit `8be6630`) unless a row names
another run, against the specification and the targets of 1.1 (goals in
[signoff/royan_crf.toml](signoff/royan_crf.toml) and own-check limits).
The outline is fixed at RTL freeze: die 288.144 x 147.96 um, core
281.664 x 141.48 um (39,851 um2, 524 rows, aspect 1.991).

| target | specification or 1.1 target | measured, release 1.3 | run |
|---|---|---|---|
| setup at SS with OCV, 943 ps | >= 0; goal >= +10 ps | +11.9 ps (TT +185.5, FF +249.9); routed base before the ECO stage +8.2 ps (`make check-eco`, at least 0) | R21 |
| cells the ECO stage swaps to SLVT | <= 100 | 1 (the clock trim's) | R21, `make check-eco` |
| hold, both modes | >= 0 | +3.5 ps at FF, +7.8 SS, +7.1 TT | R21 |
| throughput | at most 31.5 cycles per 8x8 area | 31.50 at W = 256 and at W = 8 (25.20 at W = 8 with five lanes) | bench `workload` and `narrow` in R21's sign-off; `make bench-lanes5` |
| latency | at most 64 cycles, identical for every segment | 57, spread 0 ([per segment](runs/latency_segments.rst)); 57 for every segment that finds the output ready after a stall (`chain`) | R21's sign-off bench; `make bench-chain`, `make bench-lanes5` |
| parse lanes | one symbol per cycle, no exception | single-cycle loop, no exception in either SDC; loop slack 141.2 to 216.8 ps at SS, extracted ([lane report](runs/lane_report.rst)) | R21, `make report-lane-loops` |
| SLVT share | at most 25%; own limit 10% | 8.0% of 112,837 cells | R21, `make check-vt-mix` |
| outline | 2:1 rectangle, 54% starting utilization | core 281.664 x 141.48 um (1.991:1), 53.12% at floorplan; die 42,634 um2 | R21, `make check-floorplan` |
| cells | about 50,000 (estimate) | 112,884 synthesized, 112,837 placed and routed (fill and taps aside) | R21 |
| RAMs | two 64x256, six 256x64 | 7,326 um2 of RAMs, all eight placed | R21 |
| clock power at TT | goal <= 6.4 mW | 5.79 mW | R21 |
| standard-cell power at TT | goal <= 23.0 mW | 21.37 mW (leakage 0.168 mW); 58.66 mW in all, RAMs 37.29 mW, on the workload run | R21 |
| register skew at SS | <= 50 ps, aim 40 | 33.3 ps (25.1 ps at FF); late arrival 363.8 / 383.2 / 397.1 ps | R21, `make report-clock-tree` |
| port register skew | goal <= 25 ps | 15.7 ps (mode func 11.2 / 10.4 / 13.5 ps at SS / TT / FF) | R21 |
| clock-pin slew | <= 60 ps | 38.6 ps | R21 |
| hold cells | <= 1,000 | 674 | R21, `make report-cell-census` |
| modes | func and scan shift at 100 MHz | both timed at SS, TT and FF; shift setup +1,964.1 ps at SS | R21 |
| scan | 8 chains, about equal | 8 chains of 1,080 to 1,081 flops (8,642); the shift simulation passes on the final netlist | R21, `make scan-sim` |
| reset | no control output unknown after reset | passes (four-state Icarus run) | R21, `make reset-x` |
| static IR drop | at most 3% per rail | 1.906% (13.3 mV) | R21 |
| DRC, LVS | clean | router 0 violations; deck 0 markers in judged rules on 87 of 435 windows (28,745 in 16 rules that stock blocks break too, not judged); LVS trace and routing pass | R21 |
| mutants, coverage | 26 of 30, 14 of 20 control; 90% | 29 of 30, 18 of 20 (survivors as release 1.2); 100% lines, 99.7% branches | R21 |
| logic sign-off | netlist equal to synthesis and RTL | size, structure, crossings, equiv, gatesim, rtl pass | R21 |

Open on release 1.3:

- `chain` is outside the sign-off's bench and gate-level checks, which
  take at most twelve runs, all taken. It runs in the coverage and mutant
  checks, in CI, and by hand on R21's synthesized and final netlists
  (gate-level builds of the sign-off, four starts each).
- The bank term of the acceptance check, 46 - 4 x `LANES` cycles, is
  derived from the cycle budget and the staging read rule, and shown by
  simulation only (`chain` on 40 seeds at each lane count); it is not
  proved.
- Setup at SS is +11.9 ps against the goal of +10 ps, and hold at FF
  +3.5 ps, thin for flat timing in a chip. The routed base before the
  ECO stage had +8.2 ps (R20 +17.2); not traced.
- Detailed route took 2 h 13 min from about 31,700 violations after its
  first pass; not traced.
- R21 reused R20's synthesis, floorplan and placement by their digests;
  no run has rebuilt `8be6630` from an empty build folder.
- Weaknesses that stand since release 1.1: the DRC deck runs on 87 sampled
  windows of 435; the RAMs have typical-only views, so figures that touch
  them are estimates; the rtl proof leaves 10 compare points (predictor
  `mean`) to random cycles; the cell count is 2.3 times the 50,000
  estimate; the timing models carry no OCV derate and only the late
  clock-to-output ([doc/integration.rst](doc/integration.rst)).


## Earlier releases

Each release is rebuilt by `make signoff` in a checkout of its commit; its
run record gives its figures, and the README at the commit after its record
gives its status as it stood.

| version | commit | run | verdict | record |
|---|---|---|---|---|
| 1.0 | `02540fc` | R8 | SIGNOFF PASS, 28 checks (29 with `--release`) | [R8](runs/r8_release.rst), runs/signoff.csv at `02540fc` |
| 1.1 | `af487ab` | R18 | SIGNOFF PASS, 27 checks with the nine goals (29 with `--release`); hand-off check 54 of 54 | [R18](runs/r18_release.rst), runs/signoff.csv at `3da224d` |
| 1.2 | `c2f1088` | R19 | SIGNOFF PASS, 27 checks with the nine goals; hand-off check 54 of 54 | [R19](runs/r19_release.rst), runs/signoff.csv at `3d44c46` |

Release 1.2's RTL lets a segment leave later than `LATENCY` after an
output stall while the segment two back on its bank still drains (run
record R20); release 1.3 replaces it. Run R20, the first release run of
release 1.3's RTL (commit `19e2f91`), ended in SIGNOFF FAIL on the port
register skew goal alone ([R20](runs/r20_release.rst)). The runs between releases are in the
[run table](runs/runs.rst).

## Use

The test command, also run by CI:

    make ci

It checks that the bench vectors are current, runs the model tests, runs the
sign-off command on the design description, the bench, the mutants and
coverage, runs the drain-order bench run at four lanes and repeats the
throughput, latency and drain-order runs with five lanes, runs the
four-state reset run and its self-test, runs the internal-signal bench and
its self-test, takes the flow through global placement, and checks the
placed floorplan, the constraints and the IR feed points.

CI (`.ci/run`, which calls `make ci THREADS=8`) passed on a clean clone of
`04c31ed` with an empty HOME and a bare environment in 23 min 4 s, with
the machine to itself.

Other targets:

| target | what it does |
|---|---|
| `make cases` | regenerates the bench vectors from the reference model |
| `make function` | sign-off of design description, bench, mutants and coverage |
| `make bench-chain`, `make bench-lanes5` | the drain-order run (`+test=chain`) on its own top at four lanes; `workload`, `widths`, `narrow` and `chain` at five lanes |
| `make flow-place` | synthesis, floorplan and placement |
| `make flow-place-report` | timing, utilization and the layout picture of the placed design |
| `make flow-final` | the flow to GDS: clock tree, global and detailed route, the timing ECO (`make flow-eco`), fill, final reports |
| `make signoff` | rebuilds to GDS, then runs the own checks and the full sign-off (`make signoff-checks` runs the checks alone); an own check that misses and is listed in `tb/pending` as `own:CHECK` with its reason reads OPEN, and an unlisted miss fails (`make pending-judge-selftest`) |
| `make handoff` | GDS, LEF, netlist, SPEF, SDCs and one timing model per corner in `build/handoff/` |
| `make integration-figures` | every figure of the integration notes, from the hand-off views, sign-off run and own checks in `build/` |
| `make reset-x`, `make scan-sim` | four-state reset run, scan shift simulation (each has a `-selftest` target) |
| `make check-vt-mix`, `make report-clock-tree`, `make report-lane-loops` | SLVT share (at most 10%), clock insertion and skew (register skew at SS at most 50 ps), lane loop paths on the final database (each has a `-selftest` target) |
| `make check-eco` | the ECO stage's log and swap list: setup of the routed base before the stage at least 0 ps, at most 100 cells swapped to SLVT (has a `-selftest` target) |
| `make report-path-groups`, `make report-ram-slacks`, `make report-cell-census` | worst path of each unit's group, each RAM's clock arrival and read, write and hold slack, cells by the step that added them and the cells on clock nets, with a verdict on the hold cells (at most 1,000) (reports on the final database, or `OWN_ODB`) |
| `make report-port-hold-grt` | hold of the port paths at FF and SS on the global-routed database (`GRT_ODB`), with the budgets' reference register chosen as the sign-off chooses it, to judge a run before detailed routing (has a `-selftest` target) |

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
