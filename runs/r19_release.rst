R19: release 1.2
================

R19 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone
of commit ``c2f1088`` with an empty build folder, started once at
15:29 UTC and left to its verdict: one clean run of one commit, from
synthesis to GDS (ECO stage included), the own checks and the full
sign-off. It ended in SIGNOFF PASS at 20:23 UTC, 4 h 54 min after its start, with ``make signoff`` exiting 1 on one own check (below). The machine had the run to itself except for
short bench and CI runs beside synthesis and placement, and CI (niced)
beside the ECO stage, own checks and sign-off. Stage times: synthesis 7.5
minutes, floorplan 1.5, placement 22, tree step 28, global route 35,
detailed route 2 h 15 min (peak 35.8 GB; R18: 62 minutes), ECO and final
stages about 10.

``c2f1088`` changes the RTL of release 1.1 (commit ``af487ab``) in the
segment buffer (termination slots, so that W = 8 segments keep the full
rate) and the input (a transfer is ``s_axis_tready`` with the registered
``s_axis_tvalid``), and adds the bench runs ``narrow`` and ``withdraw``.
The flow, constraints, floorplan, limits and goals are release 1.1's.

Bench runs before and after the RTL change
------------------------------------------

Verilator builds of the bench on the RTL of ``3da224d`` (release 1.1's
RTL) and of ``c2f1088``, at four and five lanes
(``+test=narrow`` and ``+test=withdraw``):

.. list-table::
   :header-rows: 1

   * - run
     - RTL of 1.1, 4 lanes
     - RTL of 1.1, 5 lanes
     - ``c2f1088``, 4 lanes
     - ``c2f1088``, 5 lanes
   * - ``narrow``
     - 34.00 cycles per area, BENCH FAIL
     - 34.00, BENCH FAIL
     - 31.50, BENCH PASS
     - 25.20, BENCH PASS
   * - ``withdraw``
     - crf_config assertion fails (``%Error: crf_config.sv:54``), run stops
     - same
     - BENCH PASS
     - BENCH PASS

Intervals between terminating beats in ``narrow`` on 1.1's RTL alternate
34 and 34 (68 for two segments of one bank); on ``c2f1088`` at four lanes
they repeat 34, 34, 28, 30, 126 cycles for four segments. Every other
bench run passed on ``c2f1088`` at four lanes (``random`` also with seeds
11 to 15) and at five (workload, widths, gaps, backpressure, config,
reset, random). ``signoff run --only lock,design,bench,mutants,coverage``:
PASS, bench 15 of 15, mutant survivors as before.

Flow
----

Synthesis netlist MD5 ``431b36d8`` (R18: ``b3237760``), 112,375 cells
(R18: 112,886). Tree step +24.66 ps (R18 +24.3); global route +17.89 ps
with no overflow (R18 +21.01); routed base +2.8 ps at SS (R18 +5.6). The
ECO stage:

::

  ECO clock trim round 1: register mean 408.3 ps, latest 427.2 ps (+18.9) at lane\[1\].u_lane/word0\[159\]$_DFFE_PP_
  ECO clock trim: 0 clock buffers to SLVT
  ECO setup pass 1: 1 endpoints under 10 ps, 14 cells to SLVT
  ECO SLVT recovery: 0 cells to LVT; share 8594 of 112839 cells, 7.62%
  ECO: 14 cells swapped to SLVT in all
  ECO hold fix: 0 cells to a slower Vt

Detailed route: 31,472 violations after the first pass, 4,534 and 3,352
after the next two (38 and 20 minutes), 0 at the end. The final GDS has
MD5 ``344a8a16``.

Own checks
----------

``make signoff``'s own-check step, on the final database:

- ``check-floorplan``: **FAIL** on one row, ``utilization at floorplan
  52.96%, 54% within 1 point: (13778 um2 of cells + 7326 um2 of RAMs) /
  39850 um2`` (R18: 53.08%); every other row passes. The outline is fixed
  at RTL freeze, so ``dbaf7e0`` lists the row as a miss
  (``flow/floorplan.misses``); ``make check-floorplan`` of ``dbaf7e0`` on
  the same placed netlist, in CI's flow folder, prints it as MISS and
  passes.
- ``reset-x``, ``scan-sim`` (8 chains, six of 1,080 and two of 1,081
  flops, 8,642 in all; R18: 8,601), ``check-vt-mix`` (SLVT 7.6% of
  112,839 cells), ``report-clock-tree`` (register skew 32.1 ps at SS,
  31.7 ps at FF; register late arrival 395.1 / 408.3 / 427.2 ps at SS, RAMs
  281.0 / 318.0 / 352.9 ps), ``report-lane-loops`` (slack 158.1 to
  200.5 ps at SS, extracted; runs/lane_report.rst), ``report-cell-census``
  (738 hold cells), ``check-eco`` (routed base +2.8 ps, 14 swaps): PASS.

Sign-off
--------

**SIGNOFF PASS for** ``royan_crf``: **27 checks pass** in modes func and
shift at SS, TT and FF, with the locked limits and the nine goals of 1.1
(lock, frozen, antenna, rebuilt, levels, faults and record not applicable
to this run: the clone has no lock folder beside it, and ``--record``
writes the record). ``runs/signoff.csv`` is the file that its
``--record`` wrote. Excerpts: ``runs/excerpts/r19_summary.txt``,
``r19_paths_func.rpt``, ``r19_paths_shift.rpt``.

::

  PASS  goals        9 of 9 items passed, 0 s
  figures: bench_cycles_per_area=31.5 bench_latency_cycles=57 synth_cells=1.1237e+05 die_area_um2=42634 core_area_um2=39850 cell_area_um2=14576 wire_length_um=6.2703e+05 power_mw=58.807 period_ns=0.943 setup_slack_ns=0.019335 hold_slack_ns=0.005983 timed_endpoints=45163 exceptions=1 excepted_endpoints=0 latency_spread_cycles=0 cell_power_mw=21.504 cell_leakage_mw=0.16229
  SIGNOFF PASS royan_crf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Other figures (report.json): setup +19.3 / +172.6 / +243.4 ps at SS / TT /
FF; hold +12.2 / +10.0 / +6.0 ps (both modes); mode shift setup
+1,696.2 ps at SS; port register skew 18.8 ps; mean register clock arrival
381.6 / 285.9 / 231.2 ps; clock register skew 29.0 ps (sign-off figure);
worst clock-pin slew 51.6 ps; power 58.81 mW at TT (RAMs 37.30, clock
5.96 mW); IR drop 1.911% (13.4 mV); wire 627,032 um; DRC 0 judged markers
on 87 of 435 windows (28,463 in 16 stock rules, not judged); rtl proof: 10
of 27,398 compare points on 20,000 random cycles; mutants: the same
survivors as 1.1 (18; control 100 and 108).

After the verdict, ``make handoff-links handoff-sdc handoff-models
handoff-netlist HANDOFF_RUN=R19`` (2 threads, niced) and ``make
handoff-check`` ran in R19's clone: **HANDOFF CHECK PASS**, 54 of 54 rows
(``runs/excerpts/r19_handoff_check.rpt``). The integration notes were not
yet redrawn from these views and keep release 1.1's figures.
``signoff --release`` from the project's checkout on R19's database was
started after the verdict and had not ended when this record was
committed.

Open after R19
--------------

- Utilization at floorplan 52.96% against 54% within 1 point, listed as a
  miss since the outline is fixed at RTL freeze.
- Routed base +2.8 ps before the ECO stage; hold +6.0 ps at FF.
- Clock-pin slew 51.6 ps against 60 ps (R18 35.8 ps); not traced.
- Detailed route took 2 h 15 min, twice R18's, from 31,472 violations after
  its first pass; not traced.
