# Royan-CRF

Royan-CRF is the compressed-reference output formatter of an 8K video
decoder. It takes reference frames stored as fixed-rate compressed 8x4 blocks
on a 128-bit AXI4-Stream, parses them in four lanes, dequantizes and inverse
transforms them, predicts chroma from luma, and writes linear P010 raster
lines on a 128-bit AXI4-Stream for the write-back DMA. It is one hard block
on ASAP7 with two 64x256 and six 256x64 RAMs, built for 943 ps (1.06 GHz) at
the SS corner.

![Signed-off layout](doc/images/layout.png)

Run R18's final database (release 1.1, commit `af487ab`, SIGNOFF PASS),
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

## Status: release 1.2 signed off at commit `c2f1088` (run R19)

| version | commit | run | verdict |
|---|---|---|---|
| 1.0 | `02540fc` | R8 | SIGNOFF PASS, 28 checks (29 with `--release`, record check 17 of 17) |
| 1.1 | `af487ab` | R18 | SIGNOFF PASS, 27 checks with the nine goals of 1.1 (29 with `--release`: lock 3 of 3, record 19 of 19); hand-off check 54 of 54 |
| 1.2 | `c2f1088` | R19 | SIGNOFF PASS, 27 checks with the nine goals of 1.1; own checks pass but for the floorplan check's utilization row (52.96%, listed miss) |

Release 1.2 is commit `c2f1088`: its checkout rebuilds it with `make
signoff`. The commits after it change no input of the flow. They add the
floorplan check's list of misses (`dbaf7e0`, below), the release's record,
lane report, latency list and excerpts, and documents, among them the
specification's text, which the sign-off's design check reads.

### Release 1.2

Release 1.2 keeps release 1.1's ports, outline, RAMs, clock, flow,
constraints, limits and goals, and mends two faults of its RTL:

- Throughput at W = 8. A segment could terminate only once its bank had
  drained the bank's previous segment, so W = 8 segments came 34.0 cycles
  per area apart at four lanes and at five. Terminations now take one of
  four slots in turn, each with its own drain timer, and a terminating beat
  waits only for the older of the two earlier segments on its bank
  (specification, "Input acceptance" and "Tile-to-raster"). Bench run
  `narrow`: 31.50 cycles per area at four lanes (R19's sign-off bench) and
  25.20 at five (`make bench-lanes5`), latency 57 on all 80 segments.
- A beat withdrawn as `rst_n` falls. The input took `s_axis_tready` as a
  transfer, so a beat that a source in reset dropped in that cycle was
  acted on; with `s_axis_tuser` high, a configuration write met a segment
  start and an assertion stopped the simulation. A transfer is now
  `s_axis_tready` with the registered `s_axis_tvalid` (specification,
  "Clocks, reset and test"). Bench run `withdraw`.

Run R19 ([run record R19](runs/r19_release.rst)) is `make signoff
THREADS=8 SIGNOFF_ARGS=--record` in a fresh clone of `c2f1088` with an
empty build folder, started once and left to its verdict (4 h 54 min to its verdict on the 15-core machine used here, detailed route 2 h 15 min at a 35.8 GB peak; plan a release run for five hours or more).
It ends in **SIGNOFF PASS for `royan_crf`: 27 checks pass** in modes func
and shift at SS, TT and FF, with the locked limits and the nine goals of
1.1 ([summary](runs/excerpts/r19_summary.txt)); its `--record` wrote
[runs/signoff.csv](runs/signoff.csv). Of the eight own checks, seven pass;
`check-floorplan` failed in R19 on its utilization row alone: the RTL of
`c2f1088` synthesizes to 13,778 um2 of cells, 52.96% of the core fixed at
RTL freeze, against 54% within 1 point (R18: 53.08%). The requirements fix
the outline at RTL freeze, so the core is not resized: from `dbaf7e0` the
row is a listed miss (`flow/floorplan.misses`), printed as MISS with its
figure, and the check passes in CI (`.ci/run` on a clean clone of
`dbaf7e0`, 21 min 45 s beside other runs, niced).

Its [lane report](runs/lane_report.rst) and [per-segment latency
list](runs/latency_segments.rst) are generated from R19's final database
and sign-off bench.

Figures of release 1.2, from R19 (commit `c2f1088`), against the
specification and the targets of 1.1 (goals in
[signoff/royan_crf.toml](signoff/royan_crf.toml) and own-check limits):

| target | specification or 1.1 target | 1.1 (R18) | 1.2 (R19) |
|---|---|---|---|
| setup at SS with OCV, 943 ps | >= 0; goal >= +10 ps | +11.8 ps | +19.3 ps (+172.6 TT, +243.4 FF) |
| setup of the routed base before the ECO stage | >= 0 (`make check-eco`) | +5.6 ps | +2.8 ps |
| cells the ECO stage swaps to SLVT | <= 100 | 17 | 14 |
| hold, both modes | >= 0 | +3.7 ps at FF | +6.0 ps at FF, +12.2 SS, +10.0 TT |
| throughput | at most 31.5 cycles per 8x8 area | 31.50 (W = 256); 34.00 at W = 8 | 31.50 at W = 256 and at W = 8 (25.20 at five lanes) |
| latency | at most 64 cycles, identical for every segment | 57, spread 0 | 57, spread 0; [per segment](runs/latency_segments.rst) |
| parse lanes | one symbol per cycle, no exception | loop slack 160.8 to 250.9 ps | loop slack 158.1 to 200.5 ps at SS, extracted ([lane report](runs/lane_report.rst)) |
| SLVT share | at most 25%; own limit 10% | 9.0% | 7.6% of 112,839 cells |
| outline | 2:1, 54% starting utilization, fixed at freeze | 53.08% at floorplan | 52.96% at floorplan, listed miss (outline fixed) |
| clock power at TT | goal <= 6.4 mW | 5.74 mW | 5.96 mW |
| standard-cell power at TT | goal <= 23.0 mW | 21.38 mW | 21.50 mW (leakage 0.162 mW); 58.81 mW in all, RAMs 37.30 mW |
| register skew at SS | <= 50 ps, aim 40 | 33.9 ps | 32.1 ps (31.7 ps at FF) |
| port register skew | goal <= 25 ps | 22.8 ps | 18.8 ps |
| clock-pin slew | <= 60 ps | 35.8 ps | 51.6 ps |
| hold cells | <= 1,000 | 738 | 738 |
| scan | 8 chains, about equal | 8 of 1,075 to 1,076 | 8 of 1,080 to 1,081 (8,642 flops); `make scan-sim` passes |
| static IR drop | at most 3% per rail | 1.899% | 1.911% (13.4 mV) |
| DRC, LVS | clean | 0 judged markers on 87 of 435 windows | 0 judged markers on 87 of 435 windows (28,463 in 16 stock rules, not judged); LVS trace and routing pass |
| mutants, coverage | 26 of 30, 14 of 20; 90% | 29 of 30, 18 of 20; 100% / 99.7% | same survivors (18; 100, 108); coverage passes |

Open on release 1.2, none of them a failing sign-off check: utilization
at floorplan is 52.96%, a listed miss of the floorplan check (above); the
routed base is only +2.8 ps over 0 before the ECO stage; hold at FF is
+6.0 ps, thin for flat timing in a chip; the clock-pin slew is 51.6 ps
against 60 (R18: 35.8); the integration notes ([doc/integration.rst](doc/integration.rst))
still give release 1.1's figures (R18), although `make handoff-links
handoff-sdc handoff-models handoff-netlist HANDOFF_RUN=R19` and `make
handoff-check` ran in R19's clone after its sign-off and the check passes
54 of 54 rows ([excerpt](runs/excerpts/r19_handoff_check.rpt)); `signoff
--release` on R19's database had not ended when this was committed. The
weaknesses of 1.1 below (DRC on sampled windows, RAMs with typical-only
views, the rtl proof's 10 compare points on random cycles, cell count 2.3
times the estimate, the ECO trim reading the slow corner only) stand for
1.2 too.

### Release 1.1

Release 1.1 is commit `af487ab`: its checkout rebuilds it with `make
signoff`. The commits after it add the release's record, pictures,
excerpts and documents, and change no input of the flow or the sign-off.

Release 1.1's candidates before it, each with a run record: R10
(`8480247`, SIGNOFF FAIL on hold, clock slew and port skew), R12 (FAIL on
clock slew at TT and port skew), R13 (`af8bc09`, FAIL on the slew of one
data net at FF alone), R14 (`be5fa28`, PASS, but not one clean run, and
the hand-off check failed 13 of 54 rows), R15 (`bb406a1`, PASS in one
clean run; the same hand-off misses), R16 (`0f42e5b`, stopped with grid
failed on the clock input buffer's supply pins and port skew at 26.0 ps)
and R17 (`20bd15c`, PASS, hand-off 54 of 54, but moved from `0d48a99` to
`20bd15c` at the ECO stage, so not one clean run).


Release 1.1 takes back power and margin with the same function, ports,
outline, RAMs, clock and limits as release 1.0. Its RTL change is the
segment buffer's write enable, address, row and half registered a cycle
ahead (commit `b55685d`), because R8's worst path at SS was that write
address. Its flow changes are the clock tree (LVT `BUFx6f` leaves and no
dummy loads; the RAMs on a clock branch of their own; measured buffer
chains in front of the clock gates' branches and of the ungated branch's
groups of leaves; leaf and branch splits; a buffer beside each clock gate
on a long wire; a buffer beside the `clk` pin), Vt recovery after the
tree, hold repair with delay cells, and an ECO stage that trims the
clock's late branches and fixes hold and the slew of wire-limited nets
([doc/floorplan.rst](doc/floorplan.rst), "Clocks" and "Timing ECO"). Its
targets are goals in [signoff/royan_crf.toml](signoff/royan_crf.toml) and
limits of the own checks.

Run R18 ([run record R18](runs/r18_release.rst)) is
`make signoff THREADS=8 SIGNOFF_ARGS=--record` in a fresh clone of
`af487ab` with an empty build folder, started once and left to its
verdict. It ends in **SIGNOFF PASS for `royan_crf`: 27 checks pass** in
modes func and shift at SS, TT and FF, with the locked limits and the nine
goals of 1.1, and every own check passes. Its `--record` is
runs/signoff.csv at `3da224d`, byte for byte R17's. On the same
database `signoff run signoff/royan_crf.toml -D flow=<R18's build>/flow
-D variant=eco --release`, run from the project's checkout beside the
locked files, passes 29 checks, the lock check (3 of 3) and the record
check (19 of 19) among them
([status lines](runs/excerpts/r18_release.txt)), and `make handoff
HANDOFF_RUN=R18` ran in full in the same checkout and its check passes 54
of 54 rows, every timing model row within 7.4 ps of the block
([excerpt](runs/excerpts/r18_handoff_check.rpt)). It took 2 h 31 min on
the 15-core machine used here (detailed route 62 min, peak 35.2 GB, with nothing else running); the time
varies with the machine and its load, so plan a release run for five
hours.

| item | 1.0 (R8) | 1.1 target | 1.1 (R18) |
|---|---|---|---|
| setup at SS on the routed base, before the ECO stage | -15.3 ps | >= 0 ps (`make check-eco`) | +5.6 ps |
| cells the ECO stage swaps to SLVT | 507 | <= 100 (`make check-eco`) | 17 (2 of them the clock trim's) |
| sign-off setup at SS (`setup_slack_ns`) | +10.7 ps | >= +10 ps (goal) | +11.8 ps |
| SLVT share of cells | 24.0% | <= 10% (`make check-vt-mix`) | 9.0% |
| standard-cell leakage at TT (`cell_leakage_mw`) | 0.35 mW | reported (recorded) | 0.179 mW |
| `clock_power_mw` at TT | 7.57 mW | <= 6.4 mW (goal) | 5.74 mW |
| standard-cell power at TT (`power_mw - macro_power_mw`) | 24.18 mW | <= 23.0 mW (goal `cell_power_mw`) | 21.38 mW |
| register skew at SS | 76.1 ps | <= 50 ps, aim 40 (`make report-clock-tree`) | 33.9 ps |
| port register skew (`port_skew_ns`) | 43.0 ps | <= 25 ps (goal) | 22.8 ps |
| cells named hold in the final netlist | 1,760 | <= 1,000 (`make report-cell-census`) | 738 |
| hold (sign-off) | +5.2 ps at FF | >= 0 | +3.7 ps at FF |
| clock-pin slew at TT (sign-off) | within 60 ps | <= 60 ps | 35.8 ps (`clock_slew_ps`) |
| function, latency, throughput | bit-exact, 57, 31.50 | unchanged | bench 57 and 31.5; mutants 29 of 30, 18 of 20 control |
| verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS, 27 checks |

The path to these figures, run by run, is in the run records R9 to R17
and the [run table](runs/runs.rst). The last three changes, each read from
the run before: the clock input buffer beside the `clk` pin took the
port's 200 um of wire out of the timing models' lumped pin capacitance
(R14's hand-off check: 13 model rows 10.3 to 13.0 ps off; R17's: all
within 7.4 ps); its supply pins are connected where it is made (R16's
grid check failed on them); and the ECO stage's clock trim gives the
SLVT twin to the buffer nearest the root whose registers all arrive more
than 20 ps after the mean (R16's port register skew was 26.0 ps at FF
from lane 1's late branch; two buffers, 22.8 ps in R17 and R18).

Open weaknesses of release 1.1 (R18), none of them a failing check: setup
at SS is 1.8 ps over its goal and the routed base only 5.6 ps over 0
(R15: 12.3 ps), since the clock input buffer moved every arrival; hold at
FF is +3.7 ps (R15 +8.3 ps), thin for a block that may be timed flat in
the chip; the port register skew is 2.2 ps under its goal, and the clock
trim reads the slow corner, where an SLVT buffer gains more than at FF
(6.3 against 3.6 ps at the latest register); the trim works on the lane
1 branch's spread rather than its cause, a gate root buffer that drives
14 branch buffers over 178 um, which the tree step still builds; the
clock-wire estimate's M7 resistance and capacitance were judged on one
database (R12); the group balance treats chain delays as additive, and
chains put in together read a few picoseconds earlier (corrections leave
up to 8 ps); in R14 the ECO stage's own report after its swaps read
-543.4 ps where the sign-off read +10.2 ps (R17's and R18's read +11.8 ps,
as the sign-off did), so the stage is judged by the sign-off; the timing
models carry no OCV derate and only the late clock-to-output
([doc/integration.rst](doc/integration.rst)).

`port_skew_ns` is the worst over both modes: with `scan_en` free in mode
shift (finding a), every register is a port register there.

Two detailed routes of 35 GB each do not fit in the machine's 48 GB
together.

Findings on release 1.0, each fixed on main:

- a. `scan_en` is timed: mode shift leaves it free with its 5 ns budget, so
  its setup and hold to the scan flops and the 11 clock-gate test enables
  are timed at 10 ns (on R8's database: setup +2,105 ps at SS, hold
  +22.8 ps at FF; in R18 mode shift's worst setup, +1,505.2 ps at SS, and its worst hold at TT, +13.6 ps, are paths from `scan_en`). See doc/floorplan.rst, "Timing of
  `scan_en`".
- b. The picture above is the layout of R18's final database, the release
  database of 1.1, with units coloured, RAMs outlined and pin edges named
  (`make layout-picture`); the routed metal is redrawn from R18's GDS.
- c. The table of releases above, and the run time as measured.

Figures of release 1.1, from R18 (commit `af487ab`) unless a row names
another run; run records are in [runs/](runs/runs.rst), report excerpts in
[runs/excerpts/](runs/excerpts) (`r18_*`); release 1.1's record is
runs/signoff.csv at `3da224d`. The outline is release 1.0's: die 288.144 x 147.96 um,
core 281.664 x 141.48 um (39,851 um2, 524 rows, aspect 1.991).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with OCV | 943 ps, slack >= 0 | +11.8 ps at SS (routed base before the ECO stage: +5.6 ps); +178.3 ps TT, +243.0 ps FF | R18, `make signoff` |
| hold | slack >= 0 | +18.6 ps SS, +13.6 ps TT, +3.7 ps FF over both modes; `s_axis_tdata` +58.0 ps SS, +16.1 ps FF | R18 |
| throughput | at most 31.5 cycles per 8x8 area | 31.50 | bench `workload` in R18's sign-off |
| latency | at most 64 cycles, identical for every segment | 57, spread 0 cycles over the segments of the sustained run | bench in R18's sign-off |
| parse lanes | one symbol per cycle, no exception | single-cycle loop, no exception in either SDC; loop slack 160.8 to 250.9 ps at SS, extracted | R18, `make report-lane-loops` |
| SLVT share | at most 25% of cells | 9.0% of 113,754 cells (own limit of 1.1: 10%) | R18, `make check-vt-mix` |
| outline | 2:1 rectangle, 54% starting utilization | core 281.664 x 141.48 um (1.991:1), 53.08% at floorplan; die 42,634 um2 (goal at most 42,634) | R18, `make check-floorplan` |
| cells | about 50,000 (estimate) | 112,886 synthesized, 113,754 placed and routed (fill and taps aside) | R18 |
| RAMs | two 64x256, six 256x64 | 7,326 um2 of RAMs, all eight placed | R18 |
| modes | func and scan shift at 100 MHz | both timed at SS, TT and FF; shift setup +1,505.2 ps at SS (from `scan_en`); hold as above | R18 |
| scan | 8 chains, about equal | 8 chains of 1,075 to 1,076 flops (8,601); the shift simulation passes on the final netlist | R18, `make scan-sim` |
| clock tree | one tree from `clk`, skew and insertion reported | register late arrival 390.7 to 424.6 ps at SS, skew 33.9 ps (36.3 ps at FF); RAMs 292.8 to 365.4 ps, early on purpose; 738 hold cells | R18, `make report-clock-tree`, `make report-cell-census` |
| reset | no control output unknown after reset | passes (four-state Icarus run) | R18, `make reset-x` |
| static IR drop | at most 3% per rail | VDD 1.899% (13.3 mV), VSS 1.494% (10.5 mV) | R18 |
| power | reported | 58.69 mW at TT on the workload run, 37.31 mW of it in the RAMs; clock 5.74 mW, standard-cell leakage 0.179 mW | R18 |
| DRC, LVS | clean | router and sign-off routing check 0 violations; deck 0 markers in judged rules on 87 of 435 windows (28,706 in 16 rules that stock blocks break too, not judged), and on 262 distinct windows over 14 further draws ([excerpt](runs/excerpts/r18_drc_draws.txt)); LVS trace passes | R18 |
| slew | Liberty limits | 0 pins over; worst 318.1 ps at SS, 289 ps at FF (limit 320 ps); clock pins 35.8 ps at TT (limit 60) | R18 |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 (see doc/verification.rst) | R18 |
| coverage | 90% lines and branches | 100% lines, 99.7% branches | R18 |
| logic sign-off | netlist equal to synthesis and RTL | size, structure, crossings, equiv, gatesim, rtl pass | R18 |

Further weaknesses of release 1.1, none of them a failing check: the worst
data-pin slew at SS is 318.1 ps against 320; the DRC deck runs on 87
sampled windows of 435 (262 over 15 draws on R18; on R8 the undrawn
ones lay nearly all over the RAMs and on the die's edge);
the rtl proof leaves 10 of 27,275 compare points (predictor `mean`) to
random cycles; the RAMs have typical-only views, so figures that touch
them are estimates; the cell count is 2.3 times the 50,000 estimate.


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
signoff` wrote with `--record`; main's runs/signoff.csv is now release
1.2's record (written by R19). Nothing was pending.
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
| latency | at most 64 cycles, identical for every segment | 57 on each of the 6 segments of the sustained run (runs/latency_segments.rst at `02540fc`) | R8 |
| parse lanes | one symbol per cycle, no exception | single-cycle loop, no exception in either SDC; loop slack 199.1 to 225.3 ps at SS, extracted (runs/lane_report.rst at `02540fc`) | R8, `make report-lane-loops` |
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

Open weaknesses of release 1.0, none of them a failing check (release
1.1 mends the first two and the setup's dependence on the ECO stage):
register skew is 76.1 ps at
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
`02540fc` took 12 min 7 s beside run R8, and on `928dfe9` 26 min 33 s
beside a detailed route, and on `1614342` (release 1.1's documents) 9 min
29 s beside the hand-off views and DRC draws. Synthesis (about 4 min) and global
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
