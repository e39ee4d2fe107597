# Royan-CRF

Royan-CRF is the compressed-reference output formatter of an 8K video
decoder. It takes reference frames stored as fixed-rate compressed 8x4 blocks
on a 128-bit AXI4-Stream, parses them in four lanes, dequantizes and inverse
transforms them, predicts chroma from luma, and writes linear P010 raster
lines on a 128-bit AXI4-Stream for the write-back DMA. It is one hard block
on ASAP7 with two 64x256 and six 256x64 RAMs, built for 943 ps (1.06 GHz) at
the SS corner.

![Signed-off layout](doc/images/layout.png)

Run R20's final database (release 1.3, commit `19e2f91`, not signed off),
drawn by `make layout-picture`. Cells are coloured by unit. From west to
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

## Status: release 1.3 (commit `19e2f91`, run R20) not signed off; release 1.2 is the last signed-off release

| version | commit | run | verdict |
|---|---|---|---|
| 1.3 | `19e2f91` | R20 | SIGNOFF FAIL on one goal of 1.1 alone: port register skew 29.1 ps against 25 ps; the 26 other checks pass with the locked limits, and so do the eight other goals |

Release 1.3 is commit `19e2f91`: its checkout rebuilds it with `make
signoff`. The commits after it change no input of the flow. They add the
run's record, lane report, latency list, excerpts, pictures and documents,
and remove the floorplan check's stale listed miss (`c18b573`). Release 1.3
is not signed off: its one release run misses the port-skew goal (below),
so release 1.2 (`c2f1088`, run R19) stays the last signed-off release,
with the latency fault that release 1.3 mends.

Release 1.3 has release 1.2's ports, outline, RAMs, clock, flow,
constraints, limits and goals. A terminating beat is taken only if, with
the output ready from then on, every drain before the new segment's ends
by cycle 54 and the new segment's bank is free in time for its blocks
(specification, "Input acceptance" and "Tile-to-raster"), so a segment
that finds the output ready from its terminating beat to its first beat
leaves `LATENCY` = 57 cycles after that beat, also after an output stall.
The bench run `chain` shows it (design review, row L1, and
[verification](doc/verification.rst)): a W = 256, a W = 32 and a W = 8
segment with the output stalled for 52 cycles after the second one's
terminating beat, then 72 segments at full input with random stalls after
terminating beats. Every segment that finds the output ready leaves 57
cycles after its terminating beat, at four lanes and at five, and the
W = 8 run `narrow` keeps 31.50 cycles per area at four lanes and 25.20 at
five. The sign-off bench holds at most twelve runs, all of them taken, so
`chain` runs on a top of its own (`tb/royan_crf_chain_tb.sv`): in the
sign-off's coverage and mutant checks as an extra bench, in CI (`make
bench-chain`, `make bench-lanes5`), and on R20's synthesized and final
netlists by hand (run record R20); the sign-off's bench and gate-level checks do
not run it.

Run R20 ([run record R20](runs/r20_release.rst)) is `make signoff
THREADS=8 SIGNOFF_ARGS=--record` in a fresh clone of `19e2f91` with an
empty build folder, started once and left to its verdict (5 h 43 min to its verdict on the
15-core machine used here, detailed route 2 h 37 min at a 35.8 GB peak;
plan a release run for five hours or more). It ends in **SIGNOFF FAIL for `royan_crf`: 26 checks pass** in
modes func and shift at SS, TT and FF, with the locked limits, and one of the nine
goals of 1.1 fails: `port_skew_ns` is 29.1 ps against at most 25 ps
([summary](runs/excerpts/r20_summary.txt)). Every figure but that one
meets its target. The port register skew is the worst distance of a port
register from the mean register arrival, over both modes, and in mode
shift every register counts. At FF the latest register sits about 30 ps
after the mean (`make report-clock-tree`: late arrival 221.1 / 230.9 /
260.8 ps), while at SS the ECO stage's clock trim brought it to 22.5 ps
and then found no buffer left to trim on the path of `u_reset/port_rst`.
The trim reads the slow corner only, a weakness listed since release 1.1.
Its `--record`
wrote [runs/signoff.csv](runs/signoff.csv). `signoff run signoff/royan_crf.toml -D flow=<R20's build>/flow -D
variant=eco --release` on R20's database, from the project's checkout
beside the locked files with R20's record, ends in SIGNOFF FAIL on the
same goal alone: 28 checks pass, the lock check (3 of 3) and the record
check (19 of 19) among them ([status lines](runs/excerpts/r20_release.txt)). Of the eight own
checks, seven passed in R20. `check-floorplan` failed there on its list
of misses alone: utilization at floorplan is 53.12%, which passes, so the
listing of the row as a miss was stale. The listing is removed
(`c18b573`), and the check then passes on R20's database. `make handoff-links handoff-sdc handoff-models handoff-netlist
HANDOFF_RUN=R20` and `make handoff-check` in R20's clone: HANDOFF CHECK
PASS, 54 of 54 rows ([excerpt](runs/excerpts/r20_handoff_check.rpt)).

Its [lane report](runs/lane_report.rst) and [per-segment latency
list](runs/latency_segments.rst) are generated from R20's final database
and sign-off bench. The ECO stage is the flow's scripted stage (`make
flow-eco`), and there is no separate ECO script or metal patch.

Figures of release 1.3, from R20 (commit `19e2f91`) unless a row names
another run, against the specification and the targets of 1.1 (goals in
[signoff/royan_crf.toml](signoff/royan_crf.toml) and own-check limits).
The outline is fixed at RTL freeze: die 288.144 x 147.96 um, core
281.664 x 141.48 um (39,851 um2, 524 rows, aspect 1.991).

| target | specification or 1.1 target | measured, release 1.3 | run |
|---|---|---|---|
| setup at SS with OCV, 943 ps | >= 0; goal >= +10 ps | +13.4 ps (TT +169.7, FF +231.9); routed base before the ECO stage +17.2 ps (`make check-eco`, at least 0) | R20 |
| cells the ECO stage swaps to SLVT | <= 100 | 1 (the clock trim's) | R20, `make check-eco` |
| hold, both modes | >= 0 | +4.6 ps at FF, +7.2 SS, +6.7 TT | R20 |
| throughput | at most 31.5 cycles per 8x8 area | 31.50 at W = 256 and at W = 8 (25.20 at W = 8 with five lanes) | bench `workload` and `narrow` in R20's sign-off; `make bench-lanes5` |
| latency | at most 64 cycles, identical for every segment | 57, spread 0 ([per segment](runs/latency_segments.rst)); 57 for every segment that finds the output ready after a stall (`chain`) | R20's sign-off bench; `make bench-chain`, `make bench-lanes5` |
| parse lanes | one symbol per cycle, no exception | single-cycle loop, no exception in either SDC; loop slack 146.4 to 215.1 ps at SS, extracted ([lane report](runs/lane_report.rst)) | R20, `make report-lane-loops` |
| SLVT share | at most 25%; own limit 10% | 8.0% of 112,833 cells | R20, `make check-vt-mix` |
| outline | 2:1 rectangle, 54% starting utilization | core 281.664 x 141.48 um (1.991:1), 53.12% at floorplan; die 42,634 um2 | R20, `make check-floorplan` |
| cells | about 50,000 (estimate) | 112,884 synthesized, 112,833 placed and routed (fill and taps aside) | R20 |
| RAMs | two 64x256, six 256x64 | 7,326 um2 of RAMs, all eight placed | R20 |
| clock power at TT | goal <= 6.4 mW | 5.74 mW | R20 |
| standard-cell power at TT | goal <= 23.0 mW | 21.31 mW (leakage 0.168 mW); 58.61 mW in all, RAMs 37.29 mW, on the workload run | R20 |
| register skew at SS | <= 50 ps, aim 40 | 39.9 ps (39.8 ps at FF); late arrival 365.9 / 383.3 / 405.8 ps | R20, `make report-clock-tree` |
| port register skew | goal <= 25 ps | **29.1 ps, goal missed** ps | R20 |
| clock-pin slew | <= 60 ps | 58.9 ps | R20 |
| hold cells | <= 1,000 | 671 | R20, `make report-cell-census` |
| modes | func and scan shift at 100 MHz | both timed at SS, TT and FF; shift setup +1,958.0 ps at SS | R20 |
| scan | 8 chains, about equal | 8 chains of 1,080 to 1,081 flops (8,642); the shift simulation passes on the final netlist | R20, `make scan-sim` |
| reset | no control output unknown after reset | passes (four-state Icarus run) | R20, `make reset-x` |
| static IR drop | at most 3% per rail | 1.906% (13.3 mV) | R20 |
| DRC, LVS | clean | router 0 violations; deck 0 markers in judged rules on 87 of 435 windows (28,811 in 16 rules that stock blocks break too, not judged); LVS trace and routing pass | R20 |
| mutants, coverage | 26 of 30, 14 of 20 control; 90% | 29 of 30, 18 of 20 (survivors as release 1.2); 100% lines, 99.7% branches | R20 |
| logic sign-off | netlist equal to synthesis and RTL | size, structure, crossings, equiv, gatesim, rtl pass | R20 |


Open on release 1.3 (the third item is the failing goal):

- `chain` is outside the sign-off's bench and gate-level checks, which
  take at most twelve runs, all taken. It runs in the coverage and mutant
  checks, in CI, and by hand on R20's synthesized and final netlists
  (gate-level builds of the sign-off, four starts each).
- The bank term of the acceptance check, 46 - 4 x `LANES` cycles, is
  derived from the cycle budget and the staging read rule, and shown by
  simulation only (`chain` on 40 seeds at each lane count); it is not
  proved.
- The port register skew goal of 1.1 fails in R20 (29.1 ps against
  25 ps), so release 1.3 is not signed off; one release run so far, no
  mend run yet. The latest register at FF sets it, and the ECO stage's
  clock trim reads the slow corner only.
- The clock-pin slew is 58.9 ps against 60 (R19 51.6, R18 35.8), hold at
  FF is +4.6 ps, thin for flat timing in a chip, and detailed route took
  2 h 37 min; none of them traced.
- The integration notes ([doc/integration.rst](doc/integration.rst)) give
  release 1.1's figures (R18); they are redrawn once a release 1.3 run is
  signed off.
- Weaknesses that stand since release 1.1: the DRC deck runs on 87 sampled
  windows of 435; the RAMs have typical-only views, so figures that touch
  them are estimates; the rtl proof leaves 10 compare points (predictor
  `mean`) to random cycles; the cell count is 2.3 times the 50,000
  estimate; the ECO stage's clock trim reads the slow corner only; the
  timing models carry no OCV derate and only the late clock-to-output
  ([doc/integration.rst](doc/integration.rst)).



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
record R20); release 1.3 replaces it. The runs between releases are in the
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

CI (`.ci/run`, which calls `make ci THREADS=8`) passed on a clean clone of `c18b573` with an empty HOME and a bare
environment in 29 min 12 s, niced beside R20's sign-off; on the machine to
itself it took about 10 minutes at release 1.0.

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
