# Royan-CRF

Royan-CRF is the compressed-reference output formatter of an 8K video
decoder. It takes reference frames stored as fixed-rate compressed 8x4 blocks
on a 128-bit AXI4-Stream, parses them in four lanes, dequantizes and inverse
transforms them, predicts chroma from luma, and writes linear P010 raster
lines on a 128-bit AXI4-Stream for the write-back DMA. It is one hard block
on ASAP7 with two 64x256 and six 256x64 RAMs, built for 943 ps (1.06 GHz) at
the SS corner.

![Signed-off layout](doc/images/layout.png)

Run R8's signed-off database (release 1.0, commit `02540fc`), drawn by
`make layout-picture`. Cells are coloured by unit. From west to east they
are the input, configuration and dispatch with the four parse lanes and the
staging logic, the dequantizer and the row transform around the two staging
RAMs, the column transform and the predictor, and the segment buffer and the
output between the two rows of segment-buffer RAMs. Clock-tree cells are
black and repair and port buffers grey. Each RAM is outlined in its hatched
keep-out. The input stream (`s_axis_*`) enters on the west edge, the output
stream (`m_axis_*`) leaves on the east edge, and `clk`, `rst_n` and the
scan pins are on the south edge. The routed metal of the same run is in
[doc/images/routed.png](doc/images/routed.png) (`make routed-picture`).

## Status: release 1.0 signed off at commit `02540fc`; release 1.1 not signed off

| version | commit | run | verdict |
|---|---|---|---|
| 1.0 | `02540fc` | R8 | SIGNOFF PASS, 28 checks (29 with `--release`, record check 17 of 17) |
| 1.1 | not released | R10 (`8480247`), R12 (main's flow) | R10: SIGNOFF FAIL (hold, clock slew, port-skew goal); R12: SIGNOFF FAIL (clock slew at TT by 4.4 ps, port-skew goal 31.1 ps), judged OPEN with the rows of `tb/pending` |

### Release 1.1, not signed off

Release 1.1 takes back power and margin with the same function, ports,
outline, RAMs, clock and limits as release 1.0. Main holds its RTL change
(the segment buffer's write enable, address, row and half registered a
cycle ahead, commit `b55685d`, since R8's worst path at SS was that write
address), its flow (the tree with BUFx6f leaves and no dummy loads, branch
and sink balance, leaf split, the RAMs on a clock branch of their own, Vt
recovery after the tree, hold repair with delay cells, a hold fix in the
ECO stage; [doc/floorplan.rst](doc/floorplan.rst), "Clocks" and "Timing
ECO"), its targets as sign-off goals in
[signoff/royan_crf.toml](signoff/royan_crf.toml) and as limits of the own
checks, and the fixes of three findings on release 1.0 (below). Main's
`make signoff` builds release 1.1's candidate. Its best run, R12, meets the
power, Vt, hold-cell and sign-off setup and hold targets, but misses the
sign-off's clock-pin slew limit at TT by 4.4 ps on 14 pins and four
targets of 1.1 (routed base setup, register skew, port skew, the slew); so
release 1.1 is not signed off and no 1.1 release is tagged.

| item | 1.0 (R8) | 1.1 target | R10 (`8480247`) | R12 (main) |
|---|---|---|---|---|
| setup at SS on the routed base, before the ECO stage | -15.3 ps | >= 0 ps (`make check-eco`) | +11.3 ps | **-3.0 ps** (missed; listed) |
| cells the ECO stage swaps to SLVT | 507 | <= 100 (`make check-eco`) | 2 | 15 |
| sign-off setup at SS (`setup_slack_ns`) | +10.7 ps | >= +10 ps (goal) | +11.3 ps | +12.4 ps |
| SLVT share of cells | 24.0% | <= 10% (`make check-vt-mix`) | 9.0% | 8.9% |
| standard-cell leakage at TT (`leakage_power_mw` - 1.03) | 0.35 mW | reported (`cell_leakage_mw`, recorded) | 0.179 mW | 0.176 mW |
| `clock_power_mw` at TT | 7.57 mW | <= 6.4 mW (goal) | 5.63 mW | 5.61 mW |
| standard-cell power at TT (`power_mw - macro_power_mw`) | 24.18 mW | <= 23.0 mW (goal `cell_power_mw`) | 21.38 mW | 21.29 mW |
| register skew at SS | 76.1 ps | <= 50 ps, aim 40 (`make report-clock-tree`) | 59.3 ps | **59.5 ps** (missed; listed) |
| port register skew (`port_skew_ns`) | 43.0 ps | <= 25 ps (goal) | 30.4 ps (func 21.0) | **31.1 ps** (func 30.3; missed; listed) |
| cells named hold in the final netlist | 1,760 | <= 1,000 (`make report-cell-census`) | 1,529 | 695 |
| hold (sign-off) | +5.2 ps at FF | >= 0 | -2.1 ps at FF | +4.1 ps at FF |
| clock-pin slew at TT (sign-off) | within 60 ps | <= 60 ps | 83.8 ps on 66 pins | **64.4 ps on 14 pins** (missed; listed) |
| function, latency, throughput | bit-exact, 57, 31.50 | unchanged | bench 57 and 31.5, mutants 29 of 30 | the same RTL as R10; sign-off bench passes |
| verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF FAIL (slack, clocks, goals) | SIGNOFF FAIL (clocks, goals); OPEN with `tb/pending` (see below) |

Run R10 is a clean `make signoff THREADS=8` of commit `8480247`
([run record R10](runs/r10_candidate.rst)). Its three sign-off failures
each have a cause and a change on main: the branch balance left lane 1's
branch 38 ps late, the sink balance filled four leaves to 27 to 51
registers whose clock pins broke the slew limit, and routing took 12 ps of
hold from a scan link that nothing after routing repaired. R12 is main's
flow from the tree step on, on R10's synthesis and placement (whose inputs
are unchanged); R11, its first two changes alone, reached global route
with 708 hold cells and 56.0 ps of register skew on the estimate and was
stopped for the leaf split (run record R9 holds the tree experiments and
the first trial).

R12 ([run record R12](runs/r12_candidate.rst)) fixed R10's hold miss (the
ECO stage's hold fix), cut the hold cells to 695 (delay cells in the hold
repair) and the slew misses from 66 pins to 14 (leaf split), and kept the
power and setup targets. What it misses, with the cause read from its
reports:

- Clock-pin slew at TT, 64.4 ps on 14 pins against 60: lane 1's clock gate
  hangs on a long leaf wire (71 ps at its CLK pin) and its leaves pass the
  slow edge on. An SLVT twin of those leaf drivers, which keeps every wire,
  gives 62.0 ps in an own timing session, so the fix is a tree change (a
  buffer beside the gate), which needs a new run from the tree step.
- Register skew 59.5 ps at SS and port skew 31.1 ps: the branch balance
  moves a branch by whole delay buffers of 28 to 38 ps, so lane 1's branch
  ended 38 ps late with one (R10) and about 30 ps early without (R12). A
  finer step (a smaller delay cell, or sinks moved between branches) is the
  next change. The register-skew target has now been missed by five
  attempts (1.0's R5 and R6, R8, R10, R12; best 59.3 ps in R10).
- Routed base setup -3.0 ps before the ECO stage (R10: +11.3 ps): global
  route ended at +9.0 ps on the predictor's paths, under the +15 ps that a
  route should start from; the ECO stage needed 15 swaps.

`tb/pending` lists these five items with their figures and causes. With
it, `make signoff-checks` on R12's database ended in **SIGNOFF OPEN: 26
checks pass, clocks and goals open** (not signed off), and every own check
passes or reads OPEN (`report-clock-tree`, `check-eco`); a failing check
that is not listed, or a listed one that passes, fails.
`port_skew_ns` is the worst over both modes: with `scan_en` free in mode
shift (finding a), every register is a port register there. In mode func
alone the port registers were within 21.0 ps of the mean at SS in R10 and
30.3 ps in R12.

On the 15-core machine that ran it, R10 took 2 h 2 min from a clean
checkout to GDS at 8 threads, beside CI and another run's tree step and
global route (detailed routing 68 minutes, peak 35.1 GB), and the own
checks and the sign-off 33 minutes more; the time varies with the machine
and its load. Two detailed routes of 35 GB each do not fit in its 48 GB
together.

Main's runs/signoff.csv is still release 1.0's record (R8); R12's
`--record` output is not committed, since R12 is not a release.

Findings on release 1.0, each fixed on main:

- a. `scan_en` is timed: mode shift leaves it free with its 5 ns budget, so
  its setup and hold to the 8,556 scan flops and the 11 clock-gate test
  enables are timed at 10 ns (on R8's database: setup +2,105 ps at SS, hold
  +22.8 ps at FF; in R10 the worst setup of mode shift is `scan_en` to the
  dequantizer's clock gate, +1,468.7 ps at SS). See
  doc/floorplan.rst, "Timing of `scan_en`".
- b. The picture above is the signed-off layout with units coloured, RAMs
  outlined and pin edges named (`make layout-picture`).
- c. The table of releases above, and the run time as measured (below).

### Release 1.0

Release 1.0 stays buildable from a checkout of `02540fc` with that commit's
own `make signoff`.

Run R8 is `make signoff` on a fresh clone of commit `02540fc` with an empty
build folder: synthesis to GDS, ECO stage included, then the six own checks
and the full sign-off. **It ends in
SIGNOFF PASS for `royan_crf`: 28 checks pass** in modes func and shift at
SS, TT and FF, with the die-area goal (frozen, antenna, rebuilt, levels,
faults and record are not applicable to that run), and all six own checks
pass. `signoff run signoff/royan_crf.toml -D flow=build/flow -D
variant=eco --release` on the same database then gave **SIGNOFF PASS with
29 checks**, among them the record check, which compares its figures with
[runs/signoff.csv](runs/signoff.csv), the record that R8's `make signoff`
wrote with `--record` and that is committed; main's runs/signoff.csv is
still R8's record until release 1.1 is recorded. Nothing was pending.
Release 1.0 is commit `02540fc`; the commits after it up to `4e47989` add
documents, records and two reports (`make report-port-hold-grt`,
`scripts/drc_windows.py`) and change no input of the flow or the sign-off.
Release 1.1's commits, from `7537c89` on, change the RTL, the flow, the
constraints and the sign-off goals, so a checkout of `02540fc` is the way
to rebuild release 1.0.

On the 15-core machine that ran R8, the flow took about 1 h 40 min from
start to GDS at 12 threads (the stages' own times add up to 99 minutes, of
which detailed routing took 54 minutes with a memory peak of 35.4 GB). The
run time varies with the machine and its load. A later clean
`make signoff THREADS=12` of commit `4e47989`, on a 15-core machine shared
with other work, took 4 h 43 min in all (detailed routing about 2 h 40 min)
and reproduced R8's figures exactly.

R8's one change against R7 (commit `0363d3e`, which failed only on the hold
of 104 input-port paths, by up to 21.3 ps) is a hold margin of 30 ps on the
inputs in the flow's constraints: the flow keeps the port budgets'
reference register from the tree step, chosen on the placement estimate,
and R7's flow read the input hold 17.9 ps better than the sign-off
(run record R8; doc/floorplan.rst, "Input hold margin in the flow").
Sign-off and the hand-off views keep the budget.

`make handoff HANDOFF_RUN=R8` ran in full in R8's clean checkout and reused
every flow stage; its 54-row check of the views against the
floorplan and the sign-off passes ([doc/integration.rst](doc/integration.rst)).

Figures below are release 1.0's, from R8 (commit `02540fc`), unless a row
names another run; run records are in [runs/](runs/runs.rst), report excerpts in
[runs/excerpts/](runs/excerpts), and [runs/signoff.csv](runs/signoff.csv)
is R8's record. RTL freeze: commit `8583d40`; the outline is fixed at
freeze: die 288.144 x 147.96 um, core 281.664 x 141.48 um (39,851 um2, 524
rows, aspect 1.991), 53.44% utilization at floorplan.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with OCV | 943 ps, slack >= 0 | +10.7 ps at SS (routed base before the ECO stage: -15.3 ps); +183.6 ps TT, +248.7 ps FF | R8, `make signoff` |
| hold | slack >= 0 | +15.5 ps SS, +10.1 ps TT, +5.2 ps FF, both modes; input ports at least +20.6 ps (R7: -15.8 ps at FF) | R8 |
| throughput | at most 31.5 cycles per 8x8 area | 31.50 (25.20 with five lanes) | bench `workload`, R8 |
| latency | at most 64 cycles, identical for every segment | 57 on each of the 6 segments of the sustained run ([list](runs/latency_segments.rst)) | R8 |
| parse lanes | one symbol per cycle, no exception | single-cycle loop, no exception in either SDC; loop slack 199.1 to 225.3 ps at SS, extracted ([lane report](runs/lane_report.rst)) | R8, `make report-lane-loops` |
| SLVT share | at most 25% of cells | 24.0% of 116,450 cells | R8, `make check-vt-mix` |
| outline | 2:1 rectangle, 54% starting utilization | core 281.664 x 141.48 um (1.991:1), 53.44%; die 42,634 um2 (goal at most 42,634) | R8 |
| cells | about 50,000 (estimate) | 114,421 synthesized, 116,450 placed and routed (fill and taps aside) | R8 |
| RAMs | two 64x256, six 256x64 | 7,326 um2 of RAMs, all eight placed | R8 |
| modes | func and scan shift at 100 MHz | both timed at SS, TT and FF; shift setup +4.73 ns or more; hold as above | R8 |
| scan | 8 chains, about equal | 8 chains of 1,069 to 1,070 flops; the shift simulation passes on the final netlist | R8, `make scan-sim` |
| clock tree | one tree from `clk`, skew and insertion reported | register late arrival 345.1 to 421.2 ps at SS, skew 76.1 ps (56.8 ps at FF); 1,760 hold cells in the final netlist (R2: 10,189 hold buffers by the repairs' count) | R8, `make report-clock-tree` |
| reset | no control output unknown after reset | passes (four-state Icarus run) | R8, `make reset-x` |
| static IR drop | at most 3% per rail | VDD 1.916% (13.4 mV), VSS 1.495% (10.5 mV) | R8 |
| power | reported | 61.51 mW at TT on the workload run, 37.32 mW of it in the RAMs | R8 |
| DRC, LVS | clean | router and sign-off routing check 0 violations; deck 0 markers in judged rules on 87 of 435 windows (28,971 in 17 rules that stock blocks break too, not judged), and on 272 windows over 14 further draws; LVS trace 0 shorts, 0 opens | R8 |
| slew | Liberty limits | 0 pins over; worst 295.7 ps at SS, 251.2 ps at FF | R8 |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 (four survivors, see doc/verification.rst) | R8 |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | R8 |
| logic sign-off | netlist equal to synthesis and RTL | size, structure, crossings, equiv, gatesim, rtl pass | R8 |

Open weaknesses, none of them a failing check: register skew is 76.1 ps at
SS, far from the 40 ps aimed at (three attempts, run records R5 and R6);
the input-port registers sit 43.0 ps after the mean, 4.2 ps under the
sign-off's 47.2 ps port-skew limit; the tree step sets the RAM clocks on
the placement estimate, which put one segment-buffer RAM 58 ps before the
register mean once routed in R6; the flow reads port hold against a
reference register that it chose on the placement estimate, and the 30 ps
input margin covers that error rather than removing it; setup still rests
on the ECO stage: the routed base missed by 15.3 ps and 507 SLVT swaps
closed it; the timing models carry no OCV derate and only the late
clock-to-output (doc/integration.rst); the DRC deck runs on 87 sampled
windows of 435, and 14 more draws on R8's database (`--only drc --seed 1`
to `14`) passed too and reached 272 distinct windows, but the draws leave
the RAMs and nearly all of the die's edge windows out, where the pins are
(run record R8); the rtl proof
leaves 10 of 27,137 compare points (predictor `mean`) to random cycles; the
RAMs have typical-only views, so figures that touch them are estimates; the
cell count is 2.3 times the 50,000 estimate.

CI (`.ci/run`, which calls `make ci THREADS=8`) took 9 min 38 s on a clean
clone of commit `abe6555` with an empty HOME, a bare environment and the
machine's 15 cores to itself (9 min 54 s for `c10be00`); `make ci THREADS=3` on the release commit
`02540fc` took 12 min 7 s beside run R8. Synthesis (about 4 min) and global
placement (about 2 min) are most of it, with the function checks beside
them.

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
