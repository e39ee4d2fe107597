# Royan-CRF

Royan-CRF is the compressed-reference output formatter of an 8K video
decoder. It takes reference frames stored as fixed-rate compressed 8x4 blocks
on a 128-bit AXI4-Stream, parses them in four lanes, dequantizes and inverse
transforms them, predicts chroma from luma, and writes linear P010 raster
lines on a 128-bit AXI4-Stream for the write-back DMA. It is one hard block
on ASAP7 with two 64x256 and six 256x64 RAMs, built for 943 ps (1.06 GHz) at
the SS corner.

![Signed-off layout](doc/images/layout.png)

Run R14's database (release 1.1's candidate, commit `be5fa28`, SIGNOFF
PASS), drawn by `make layout-picture`. Cells are coloured by unit. From west to east they
are the input, configuration and dispatch with the four parse lanes and the
staging logic, the dequantizer and the row transform around the two staging
RAMs, the column transform and the predictor, and the segment buffer and the
output between the two rows of segment-buffer RAMs. Clock-tree cells are
black and repair and port buffers grey. Each RAM is outlined in its hatched
keep-out. The input stream (`s_axis_*`) enters on the west edge, the output
stream (`m_axis_*`) leaves on the east edge, and `clk`, `rst_n` and the
scan pins are on the south edge. The routed metal of the same run is in
[doc/images/routed.png](doc/images/routed.png) (`make routed-picture`).

## Status: release 1.0 signed off at commit `02540fc`; release 1.1's flow (main from `928dfe9` on) passes sign-off with its goals in run R17, not yet released: no clean run of one commit yet

| version | commit | run | verdict |
|---|---|---|---|
| 1.0 | `02540fc` | R8 | SIGNOFF PASS, 28 checks (29 with `--release`, record check 17 of 17) |
| 1.1 | not released; candidate `bb406a1` | R15 | SIGNOFF PASS, 27 checks with the nine goals of 1.1, in one clean `make signoff` of that commit; hand-off check fails 13 of 54 rows on the same stage inputs (R14) |
| 1.1 | not released; candidate `0f42e5b` (clock input buffer) | R16 | no verdict: sign-off stopped by the session's end with grid failed (the buffer's supply pins on no net) and port register skew at 26.0 ps (goal 25) |
| 1.1 | not released; candidate `20bd15c` (supply fix `0d48a99`, ECO clock trim `928dfe9`) | R17 | SIGNOFF PASS, 27 checks with the nine goals; clean clone of `0d48a99` to detailed route, then moved to `20bd15c` for the ECO stage onwards, so not one clean run of one commit |

Release 1.1's earlier candidates, each with a run record: R10 (`8480247`,
SIGNOFF FAIL on hold, clock slew and port skew), R12 (FAIL on clock slew
at TT and port skew) and R13 (`af8bc09`, FAIL on the slew of one data net
at FF alone).

### Release 1.1

Release 1.1 takes back power and margin with the same function, ports,
outline, RAMs, clock and limits as release 1.0. Its RTL change is the
segment buffer's write enable, address, row and half registered a cycle
ahead (commit `b55685d`), because R8's worst path at SS was that write
address. Its flow changes are the clock tree (LVT `BUFx6f` leaves and no
dummy loads; the RAMs on a clock branch of their own; measured buffer
chains in front of the clock gates' branches and of the ungated branch's
groups of leaves; leaf and branch splits; a buffer beside each clock gate
on a long wire), Vt recovery after the tree, hold repair with delay cells,
and an ECO stage that also fixes hold and the slew of wire-limited nets
([doc/floorplan.rst](doc/floorplan.rst), "Clocks" and "Timing ECO"). Its
targets are goals in [signoff/royan_crf.toml](signoff/royan_crf.toml) and
limits of the own checks.

Run R17 ([run record R17](runs/r17_candidate.rst)) is release 1.1's flow
as main holds it. It started as `make signoff THREADS=8
SIGNOFF_ARGS=--record` in a fresh clone of `0d48a99` with an empty build
folder and ran to the end of detailed route there; its clone was then moved
to `20bd15c`, whose flow differs only by the ECO stage's clock trim, and
`make signoff` again kept synthesis to detailed route by their digests and
redid the ECO stage, the final stage, the own checks and the sign-off. It
ends in **SIGNOFF PASS for `royan_crf`: 27 checks pass** in modes func and
shift at SS, TT and FF, with the locked limits and the nine goals of 1.1,
and all own checks pass. Its `--record` is now
[runs/signoff.csv](runs/signoff.csv). `make handoff-check` on R17's views
passes 54 of 54 rows, every timing model row within 7.4 ps
([excerpt](runs/excerpts/r17_handoff_check.rpt)). `signoff run ... --release` on R17's database passes 28 checks, the
record check 19 of 19 among them. Release 1.1 is not named on it,
because it is not one clean `make signoff` of one commit; that run of the
candidate is the next step, and a run started in a fresh clone takes about
five hours on the 15-core machine used here (R17's detailed route alone
took 2 h 24 min beside other work; the time varies with the machine and
its load).

What R16 and R17 changed (run records R16 and R17):

- The clock input buffer `clkport_0` of `0f42e5b` was added after the
  grid's last `global_connect`, and R16's sign-off failed the grid check
  on its supply pins. `0d48a99` connects them where the buffer is made and
  stops the step if they are on no net; R17's grid check passes.
- R16's port register skew was 26.0 ps at FF (goal 25): lane 1's gate root
  buffer drives 14 branch buffers over 178 um of wire, and the far ones
  come 15 ps after the near ones on the routed wires. The ECO stage now
  begins with a clock trim (doc/floorplan.rst, "Timing ECO"): two branch
  buffers of lane 1 took their SLVT twins, no wire changed, and the port
  register skew is 22.8 ps in R17 (R15 24.5 ps), register skew 33.9 ps at
  SS (R15 39.1 ps).
- The hand-off check failed one row on R16's views for want of a
  sign-off figure that the sign-off's table does not keep (one path an
  endpoint); `454297b` judges that row against the session's paths like
  the others and says so. On R16's views the check passes 54 of 54 rows,
  every model row within 7.4 ps (R14: 13 rows 10.3 to 13.0 ps off),
  because the clock input buffer of `0f42e5b` took the `clk` port's 200 um
  of wire out of the models' lumped pin capacitance.

| item | 1.0 (R8) | 1.1 target | R12 | R13 (`af8bc09`) | R14 (`be5fa28`) and R15 (`bb406a1`) | R17 (`20bd15c`) |
|---|---|---|---|---|---|---|
| setup at SS on the routed base, before the ECO stage | -15.3 ps | >= 0 ps (`make check-eco`) | -3.0 ps | +12.3 ps | +12.3 ps | +5.6 ps |
| cells the ECO stage swaps to SLVT | 507 | <= 100 (`make check-eco`) | 15 | 1 | 1 | 17 (2 of them the clock trim's) |
| sign-off setup at SS (`setup_slack_ns`) | +10.7 ps | >= +10 ps (goal) | +12.4 ps | +14.1 ps | +10.2 ps | +11.8 ps |
| SLVT share of cells | 24.0% | <= 10% (`make check-vt-mix`) | 8.9% | 9.0% | 9.0% | 9.0% |
| standard-cell leakage at TT (`leakage_power_mw` - 1.03) | 0.35 mW | reported (`cell_leakage_mw`, recorded) | 0.176 mW | 0.180 mW | 0.180 mW | 0.179 mW |
| `clock_power_mw` at TT | 7.57 mW | <= 6.4 mW (goal) | 5.61 mW | 5.71 mW | 5.71 mW | 5.74 mW |
| standard-cell power at TT (`power_mw - macro_power_mw`) | 24.18 mW | <= 23.0 mW (goal `cell_power_mw`) | 21.29 mW | 21.36 mW | 21.36 mW | 21.38 mW |
| register skew at SS | 76.1 ps | <= 50 ps, aim 40 (`make report-clock-tree`) | 59.5 ps | 39.1 ps | 39.1 ps | 33.9 ps |
| port register skew (`port_skew_ns`) | 43.0 ps | <= 25 ps (goal) | 31.1 ps | 24.5 ps | 24.5 ps | 22.8 ps |
| cells named hold in the final netlist | 1,760 | <= 1,000 (`make report-cell-census`) | 695 | 840 | 840 | 738 |
| hold (sign-off) | +5.2 ps at FF | >= 0 | +4.1 ps at FF | +8.3 ps at FF | +8.3 ps at FF | +3.7 ps at FF |
| clock-pin slew at TT (sign-off) | within 60 ps | <= 60 ps | 64.4 ps on 14 pins | 36.6 ps | 36.6 ps | 35.8 ps (`clock_slew_ps`) |
| data-pin slew at FF (sign-off, Liberty 320 ps) | 251.2 ps | <= 320 ps | within | 326.9 ps on 7 pins | 317.3 ps | within (electrical passes) |
| function, latency, throughput | bit-exact, 57, 31.50 | unchanged | sign-off bench passes | bench 57 and 31.5, mutants 29 of 30 | bench 57 and 31.5, mutants 29 of 30, 18 of 20 control | bench 57 and 31.5, mutants 29 of 30, 18 of 20 control |
| verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF FAIL (clocks, goals) | SIGNOFF FAIL (electrical) | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 27 checks (not one clean run) |

What R13 and R14 changed, each read from the run before (run records
R12, R13 and R14):

- R12's register skew (59.5 ps) came from lane 1's clock gate on a 155 um
  leaf wire, read 12 ps late by the M5 clock-wire estimate, and from the
  ungated branch's groups of leaves, 25 to 45 ps apart under buffers that
  drove 8 to 20 leaf buffers. The tree step now judges arrivals with M7's
  wire RC, puts a buffer beside each clock gate on a long wire, measures a
  choice of buffer chains in front of each branch and each group, and
  splits buffers with more than 8 leaf buffers: register skew 39.1 ps at
  SS (aim 40; five earlier runs, R5 to R12, missed 50 ps), port skew 24.5 ps,
  clock-pin slew 36.6 ps, and global route at +20.7 ps before detailed
  routing.
- R13 failed only on the slew of 7 pins of one placement buffer's net at
  FF (326.9 ps against 320): 143 um of wire on 43 pins, 10 ps at the
  driver. The ECO stage now changes the loads of such a net to their RVT
  twins (less input capacitance) where their setup slack allows: 15 loads
  in R14, 317.3 ps. A net split with a new buffer, tried on R13's
  database, stopped in the detailed router with DRT-1231.

Open weaknesses of the 1.1 candidate (R17): setup at SS is 1.8 ps over
its goal and the routed base only 5.6 ps over 0 (R15: 12.3 ps), since
the clock input buffer moved every arrival; hold at FF is +3.7 ps (R15
+8.3 ps) and its margin thin; the port register skew is 2.2 ps under its
goal, and the clock trim reads the slow corner, where an SLVT buffer gains
more than at FF (6.3 against 3.6 ps at the latest register); the trim
works on the lane 1 branch's spread rather than its cause, a gate root
buffer that drives 14 branch buffers over 178 um, which the tree step
still builds; the clock-wire estimate's M7 resistance and capacitance were
judged on one database (R12); the group balance treats chain delays as
additive, and chains put in together read a few picoseconds earlier
(corrections leave up to 8 ps); in R14 the ECO stage's own report after
its swaps read -543.4 ps where the sign-off read +10.2 ps (R17's read
+11.8 ps, as the sign-off did), so the stage is judged by the sign-off;
the integration notes below still give release 1.0's figures.

`port_skew_ns` is the worst over both modes: with `scan_en` free in mode
shift (finding a), every register is a port register there.

On the 15-core machine that ran it, R14 took 1 h 58 min from the clean
clone to the end of detailed route at 8 threads (detailed route about 59
minutes, beside CI runs), and the ECO stage, final stage, own checks and
sign-off 33 minutes more; R13 took 2 h 17 min to the end of its own checks.
The time varies with the machine and its load. Two detailed routes of
35 GB each do not fit in its 48 GB together.

Findings on release 1.0, each fixed on main:

- a. `scan_en` is timed: mode shift leaves it free with its 5 ns budget, so
  its setup and hold to the scan flops and the 11 clock-gate test enables
  are timed at 10 ns (on R8's database: setup +2,105 ps at SS, hold
  +22.8 ps at FF; in R14 mode shift's worst setup over all its paths, `scan_en`'s among them, is +1,391.8 ps at
  SS and its worst hold +8.3 ps at FF). See doc/floorplan.rst, "Timing of
  `scan_en`".
- b. The picture above is the layout of R14's final database with units
  coloured, RAMs outlined and pin edges named (`make layout-picture`).
- c. The table of releases above, and the run time as measured.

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
runs/signoff.csv as it stood at `02540fc`, the record that R8's `make
signoff` wrote with `--record`; main's runs/signoff.csv is now R14's
record. Nothing was pending.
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
[runs/excerpts/](runs/excerpts); release 1.0's record is runs/signoff.csv
at `02540fc`. RTL freeze: commit `8583d40`; the outline is fixed at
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
