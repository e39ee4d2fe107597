R20: release 1.3
================

R20 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone
of commit ``19e2f91`` with an empty build folder, started once at
22:47 UTC and left to its verdict: one clean run of one commit, from
synthesis to GDS (ECO stage included), the own checks and the full
sign-off. It ended in SIGNOFF FAIL at 04:30 UTC, 5 h 43 min after its
start, on one goal of release 1.1 (port register skew, below). The machine
had the run to itself except for bench builds, a mutant-check run and CI
(niced) beside synthesis and placement, a path-group report on the placed
database (``make report-path-groups``, which wrote its log
``path_groups.log`` into the run's log folder), CI again (niced) beside the
own checks and sign-off, and the hand-off views from the final database
on. Stage times: synthesis 10.5 minutes, floorplan 3, placement 30, tree
step 35, global route 31, detailed route 2 h 37 min (peak 35.8 GB; R19:
2 h 15 min), ECO and final stages about 15.

``19e2f91`` changes the RTL of release 1.2 (commit ``c2f1088``) in the
segment buffer's termination check only, and adds the bench run ``chain``
on a top of its own. The flow, constraints, floorplan, limits and goals
are release 1.2's.

The fault
---------

Release 1.2 took a terminating beat when the previous segment's drain
alone would issue its last read by cycle 54, counted as if that drain
started at its own due cycle. Drains run in order, so when an output stall
holds up the drain of the segment two back on the bank after the previous
terminating beat, the previous segment's drain and the new one's start
late, and the new segment leaves later than ``LATENCY`` after its
terminating beat although the output is ready from that beat on. The new
segment's blocks also wait in staging for that bank, and its drain then
waits for them.

The check of ``19e2f91`` sums, for each slot that still waits or drains up
to the previous segment's, its due wait and the beats left of it and of
every slot after it; each sum, with the output queue, must fit in 54
cycles. The same sums up to the new segment's bank's previous segment must
fit in 46 - 4 x ``LANES`` cycles, so that the blocks still in lanes or just
written into staging are written by cycle 54 (specification, "Input
acceptance" and "Tile-to-raster").

Bench runs before and after the RTL change
------------------------------------------

Verilator builds of the bench on the RTL of release 1.2 (``4259dbf``, the
RTL of ``c2f1088``) and of ``19e2f91``, run ``+test=chain``:

.. list-table::
   :header-rows: 1

   * - run
     - RTL of 1.2, 4 lanes
     - ``19e2f91``, 4 lanes
     - ``19e2f91``, 5 lanes
   * - ``chain``, case ``chain``
     - B's terminating beat with 49 beats of A left; C's terminating beat
       55 cycles after B's; C leaves 95 cycles after it: BENCH FAIL
     - 49 beats of A left; C's terminating beat 105 cycles after B's; C at
       57 cycles
     - same
   * - ``chain``, case ``chain_random``
     - fails on each of seeds 0 to 6 (default seed and ``+seed=1`` to
       ``6``), with latencies of 58 to 88 cycles on one or two segments
     - 43 of 72 segments count, all at 57; BENCH PASS on the default
       seed and seeds 1 to 40
     - 42 of 72 count, all at 57; BENCH PASS on the default seed and seeds
       1 to 40
   * - ``narrow``
     - 31.50 cycles per area (R19's sign-off bench)
     - 31.50
     - 25.20

Every other bench run passed on ``19e2f91`` at four lanes, and
``workload`` (25.20), ``widths``, ``backpressure`` and ``random`` at five.

Two versions of the check before ``19e2f91`` failed on the way. Summing
the chain of slots alone, without the bank's term, failed ``chain`` at
five lanes on 6 of 25 seeds (61 to 63 cycles: the new segment's blocks
waited in staging for the bank). Written with loop-indexed slots
(``2'(s - 1)``), as in ``1b5bac1``, the RTL passed in simulation, but the
RTL as Yosys reads it for the mutant check (``read_slang``, then
``opt_expr -mux_undef``, ``opt_reduce``, ``wreduce`` twice) ran ``narrow``
at 49.00 cycles per area and hung in ``backpressure``; each of those passes
alone left it intact, the list together did not. ``19e2f91`` writes the
sums as one generate block per slot with constant indices, and the same
pass list then passes ``narrow``, ``backpressure`` and ``chain``.

The sign-off bench holds at most twelve runs (signoff 1.6d's design check
failed on thirteen), all taken, so ``chain`` runs as an extra bench
(``tb/royan_crf_chain_tb.sv``) in the sign-off's coverage and mutant
checks, and in CI as ``make bench-chain`` and ``make bench-lanes5``.
``make function`` on ``19e2f91``: lock, design (14 of 14), bench (15 of
15), coverage (100% lines, 99.7% branches by the design's own bench) and
mutants (29 of 30, 18 of 20 in control logic; survivors 18, 100 and 108,
as release 1.2) pass.

Flow
----

Synthesis netlist MD5 ``9255f05d`` (R19: ``431b36d8``), 112,884 cells
(R19: 112,367). After placement the worst setup path, ideal clocks, is
-64.3 ps from ``u_idct_col/out_info[35]`` to ``u_cfl/base[142]`` (R19
-33.8 ps); the segment buffer's own paths, among them the termination
check, have +52.2 ps or more (``make report-path-groups`` on
``3_place.odb``). Tree step +25.02 ps (R19 +24.66); global route +19.41 ps
with no overflow (R19 +17.89); routed base +17.2 ps at SS (R19 +2.8). The
ECO stage:

::

  ECO clock trim round 1: register mean 383.3 ps, latest 414.4 ps (+31.1) at u_reset/port_rst$_DFF_P_
  ECO clock trim: clkbuf_leaf_92_clk_regs to BUFx6f_ASAP7_75t_SL, 3 registers
  ECO clock trim round 2: register mean 383.3 ps, latest 405.8 ps (+22.5) at u_reset/port_rst$_DFF_P_
  ECO clock trim: no buffer on the path of u_reset/port_rst$_DFF_P_ left to trim
  ECO setup pass 1: 0 endpoints under 10 ps, 0 cells to SLVT
  ECO SLVT recovery: 0 cells to LVT; share 9055 of 112833 cells, 8.03%
  ECO: 1 cells swapped to SLVT in all

Detailed route: 31,680 violations after the first pass, 4,538 and 3,439
after the next two, 0 at the end. The final GDS has MD5 ``6bdc4abd``.

Own checks
----------

``make signoff``'s own-check step, on the final database:

- ``check-floorplan``: **FAIL** on one row, ``utilization at floorplan
  53.12%, 54% within 1 point: passes but is listed as a miss``. The RTL of
  ``19e2f91`` synthesizes to enough cells that the row passes, so the
  listing of release 1.2's 52.96% was stale, and a stale listing fails the
  check. ``c18b573`` removes it; ``make check-floorplan
  CHECK_MISSES=<c18b573's flow/floorplan.misses>`` in R20's clone then
  passes on the same placed database. CI on a clean clone of ``19e2f91``
  had failed on the same row, and passes on ``c18b573`` (29 min 12 s,
  niced beside the sign-off).
- ``reset-x``, ``scan-sim`` (8 chains, two of 1,081 and six of 1,080
  flops, 8,642 in all), ``check-vt-mix`` (SLVT 8.0% of 112,833 cells),
  ``report-clock-tree`` (register skew 39.9 ps at SS, 39.8 ps at FF;
  register late arrival 365.9 / 383.3 / 405.8 ps at SS and 221.1 / 230.9 /
  260.8 ps at FF; RAMs 277.0 / 309.5 / 357.3 ps at SS),
  ``report-lane-loops`` (slack 146.4 to 215.1 ps at SS, extracted;
  runs/lane_report.rst), ``report-cell-census`` (671 hold cells),
  ``check-eco`` (routed base +17.2 ps, 1 swap): PASS.

Sign-off
--------

**SIGNOFF FAIL for** ``royan_crf``: 26 checks pass in modes func and
shift at SS, TT and FF with the locked limits, and the goals check fails
on one of its nine items (lock, frozen, antenna, rebuilt, levels, faults
and record not applicable to this run). ``runs/signoff.csv`` is the file
that its ``--record`` wrote. Excerpts: ``runs/excerpts/r20_summary.txt``,
``r20_paths_func.rpt``, ``r20_paths_shift.rpt``.

::

  FAIL  goals        8 of 9 items passed, 0 s
          fail port_skew_ns: 0.029138 (at most 0.025)
  figures: bench_cycles_per_area=31.5 bench_latency_cycles=57 synth_cells=1.1288e+05 die_area_um2=42634 core_area_um2=39850 cell_area_um2=14594 wire_length_um=6.3307e+05 power_mw=58.605 period_ns=0.943 setup_slack_ns=0.013437 hold_slack_ns=0.004573 timed_endpoints=45163 exceptions=1 excepted_endpoints=0 latency_spread_cycles=0 cell_power_mw=21.311 cell_leakage_mw=0.1675
  SIGNOFF FAIL royan_crf (not signed off): 26 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Other figures (report.json): setup +13.4 / +169.7 / +231.9 ps at SS / TT /
FF; hold +7.2 / +6.7 / +4.6 ps (both modes); mode shift setup +1,958.0 ps
at SS; port register skew 29.1 ps (goal 25 ps, R19 18.8 ps); mean
register clock arrival 357.9 / 267.7 / 216.3 ps; clock register skew
38.8 ps (sign-off figure); worst clock-pin slew 58.9 ps (limit 60 ps; R19
51.6 ps); power 58.61 mW at TT (RAMs 37.29, clock 5.74 mW, standard cells
21.31 mW, leakage 0.168 mW); IR drop 1.906% (13.3 mV); wire 633,074 um;
DRC 0 judged markers on 87 of 435 windows (28,811 in stock rules, not
judged); mutants: the survivors of release 1.2 (18; control 100 and 108);
coverage 100% lines, 99.7% branches; gatesim 24 of 24.

The goal that fails is the port register skew, which the sign-off takes
over both modes; in mode shift, where ``scan_en`` is free, every register
counts. The own clock-tree report puts the latest register 22.5 ps after
the mean at SS, after the ECO stage's trim, and 29.9 ps at FF. The trim
reads the slow corner only, and on its second round found no buffer left
to trim on the path of ``u_reset/port_rst``. No attempt to mend it has
been run: a trim at FF, or a move of that register's leaf, is the next
step.

``chain`` on the netlists
-------------------------

The sign-off's gate-level check does not run the extra bench, so the
gate-level bench binaries that it built (and that a ``--only gatesim`` run
built from R20's synthesized netlist) ran ``+test=chain`` from the same
four starts as the sign-off (all ones, and random with seeds 1 to 3): BENCH
PASS on the synthesized and on the final netlist from every start, case
``chain`` with C's terminating beat 105 cycles after B's and C at 57
cycles, 43 of 72 ``chain_random`` segments counted, all at 57.

After the verdict
-----------------

``make handoff-links handoff-sdc handoff-models handoff-netlist
HANDOFF_RUN=R20`` (2 threads, niced, started when the final database was
written) and then ``make handoff-check`` ran in R20's clone: **HANDOFF
CHECK PASS**, 54 of 54 rows (``runs/excerpts/r20_handoff_check.rpt``).

``signoff run signoff/royan_crf.toml -D flow=<R20's build>/flow -D
variant=eco --release`` from the project's checkout beside the locked
files, with R20's record as runs/signoff.csv, ran to its verdict in 40
minutes: **SIGNOFF FAIL**, 28 checks pass, lock 3 of 3 and record 19 of 19
among them, and the goals check fails on ``port_skew_ns`` (0.029138, at
most 0.025) as in R20 (``runs/excerpts/r20_release.txt``).

Open after R20
--------------

- The port register skew goal: 29.1 ps against 25 ps, from the latest
  register at FF; release 1.3 is therefore not signed off.
- Clock-pin slew 58.9 ps against 60 ps (R19 51.6, R18 35.8); not traced.
- Hold +4.6 ps at FF; thin for a block that may be timed flat.
- Detailed route took 2 h 37 min from 31,680 violations after its first
  pass, as R19; not traced.
- The integration notes keep release 1.1's figures (R18).

