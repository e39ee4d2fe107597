R18: release 1.1
================

R18 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone
of commit ``af487ab`` with an empty build folder, started once at
22:32 UTC and left to its verdict: one clean run of one commit, from
synthesis to GDS (ECO stage included), the own checks and the full
sign-off. It ended in SIGNOFF PASS at 01:03 UTC, 2 h 31 min after its
start, on the 15-core machine used here with nothing else running during
its flow stages: synthesis and floorplan about 12 minutes, placement
16, tree step 17, global route 18, detailed route 62 (peak 35.2 GB), ECO
and final stages 5, GDS merge, own checks 6, sign-off 17. Run times vary
with the load: R17's detailed route took 2 h 24 min beside other work, and
R15's whole run 4 h 45 min.

The flow of ``af487ab`` is that of ``20bd15c``, on which R17 ran its ECO
stage and everything after it (the commits between change the hand-off
check's report, records and documents only). R18 therefore repeats R17
figure for figure, which is what a clean run was to show.

Flow
----

Synthesis netlist MD5 ``b3237760`` (as R14 to R17); tree step and global
route as R16 and R17 (global route +21.01 ps with no overflow); routed
base +5.6 ps at SS. The ECO stage:

::

  ECO clock trim round 1: register mean 405.0 ps, latest 430.9 ps (+25.8) at lane\[1\].u_lane/word0\[59\]$_DFFE_PP_
  ECO clock trim: clkbuf_3_7_0_lane\[1\].u_lane\/gated_clk to BUFx12_ASAP7_75t_SL, 65 registers
  ECO clock trim round 2: register mean 404.9 ps, latest 426.3 ps (+21.4) at lane\[1\].u_lane/word0\[140\]$_DFFE_PP_
  ECO clock trim: clkbranch_0_1 to BUFx12_ASAP7_75t_SL, 63 registers
  ECO clock trim round 3: register mean 404.9 ps, latest 424.6 ps (+19.7) at lane\[1\].u_lane/word0\[112\]$_DFFE_PP_
  ECO clock trim: 2 clock buffers to SLVT
  ECO: 17 cells swapped to SLVT in all
  ECO hold fix: 0 cells to a slower Vt

The final GDS has MD5 ``d96f3df3``. Its library header holds the time it
was written, so GDS digests differ from run to run (R17: ``f4d9d7ab``);
the run's sameness with R17 is judged by the record, the own checks'
figures and the path reports below.

Own checks, all PASS (``make signoff``'s own-check step):
``check-floorplan``, ``reset-x``, ``scan-sim`` (8 chains, 7 of 1,075 and
one of 1,076 flops, 8,601 in all), ``check-vt-mix`` (SLVT 9.0% of 113,754
cells), ``report-clock-tree`` (register skew 33.9 ps at SS, 36.3 ps at FF;
late insertion 292.8 / 404.8 / 424.6 ps at SS and 175.9 / 248.3 / 273.2 ps
at FF over registers and RAMs), ``report-lane-loops`` (slack 160.8 to
250.9 ps at SS, extracted), ``report-cell-census`` (738 hold cells),
``check-eco`` (routed base +5.6 ps, 17 swaps).

Sign-off
--------

**SIGNOFF PASS for** ``royan_crf``: **27 checks pass** in modes func and
shift at SS, TT and FF, with the locked limits and the nine goals of 1.1
(lock, frozen, antenna, rebuilt, levels, faults and record not applicable
to this run: the clone has no lock folder beside it, and ``--record``
writes the record rather than comparing it). ``runs/signoff.csv`` written
by its ``--record`` is byte for byte the file that R17 wrote, so it is
unchanged in the repository. The sign-off's timing reports
(``runs/excerpts/r18_paths_func.rpt``, ``r18_paths_shift.rpt``) equal
R17's line for line, and its summary (``r18_summary.txt``) differs from
R17's in the checks' times only.

::

  PASS  goals        9 of 9 items passed, 0 s
  figures: bench_cycles_per_area=31.5 bench_latency_cycles=57 synth_cells=1.1289e+05 die_area_um2=42634 core_area_um2=39850 cell_area_um2=14655 wire_length_um=6.2557e+05 power_mw=58.691 period_ns=0.943 setup_slack_ns=0.011832 hold_slack_ns=0.003678 timed_endpoints=44958 exceptions=1 excepted_endpoints=0 latency_spread_cycles=0 cell_power_mw=21.382 cell_leakage_mw=0.17942
  SIGNOFF PASS royan_crf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Release 1.1 (R18) against release 1.0 (R8) and the targets of 1.1
   :header-rows: 1

   * - item
     - 1.0 (R8)
     - 1.1 target
     - 1.1 (R18)
   * - setup at SS on the routed base, before the ECO stage
     - -15.3 ps
     - >= 0 ps
     - +5.6 ps
   * - cells the ECO stage swaps to SLVT
     - 507
     - <= 100
     - 17 (2 by the clock trim)
   * - sign-off setup at SS
     - +10.7 ps
     - >= +10 ps
     - +11.8 ps
   * - SLVT share of cells
     - 24.0%
     - <= 10%
     - 9.0%
   * - standard-cell leakage at TT
     - 0.35 mW
     - reported
     - 0.179 mW
   * - clock power at TT
     - 7.57 mW
     - <= 6.4 mW
     - 5.74 mW
   * - standard-cell power at TT
     - 24.18 mW
     - <= 23.0 mW
     - 21.38 mW
   * - register skew at SS
     - 76.1 ps
     - <= 50 ps, aim 40
     - 33.9 ps
   * - port register skew
     - 43.0 ps
     - <= 25 ps
     - 22.8 ps (mode shift, FF)
   * - cells named hold in the final netlist
     - 1,760
     - <= 1,000
     - 738
   * - hold (sign-off)
     - +5.2 ps at FF
     - >= 0
     - +3.7 ps at FF
   * - function, latency, throughput
     - bit-exact, 57, 31.50
     - unchanged
     - bench 57 and 31.5; mutants 29 of 30, 18 of 20 control

Other sign-off figures: setup +178.3 / +243.0 ps at TT / FF; hold
+18.6 / +13.6 ps at SS / TT (both modes); mode shift setup +1,505.2 ps at SS, on a
path from ``scan_en``; port register skew in mode func 12.1 / 9.5 /
10.7 ps at SS / TT / FF (limit 47.2 ps); mean register clock arrival
378.3 / 285.6 / 232.7 ps; worst clock-pin slew 35.8 ps at TT (limit 60);
worst data-pin slew 318.1 ps at SS and 289 ps at FF (limit 320 ps, 0 pins
over); power 58.69 mW at TT (RAMs 37.31 mW, clock 5.74 mW); IR drop VDD
1.899% (13.3 mV), VSS 1.494% (10.5 mV); wire 625,574 um, 1,177,826 vias;
cell area 14,655 um2; 113,754 placed cells (112,886 synthesized); lines
100%, branches 99.7%; DRC 0 judged markers on 87 of the 435 windows
(28,706 markers in 16 stock rules, not judged); LVS trace, routing and
crossings pass.

Release bars
------------

``signoff run signoff/royan_crf.toml -D flow=<R18's build>/flow -D
variant=eco -j 6 --release --out <R18's build>/release``, run from the
project's own checkout at ``af487ab``, where the locked files lie beside
it, on R18's database: **SIGNOFF PASS, 29 checks** (28 minutes at 6
threads, beside the hand-off views), among them the lock check (3 of 3:
the locked files and limits equal the project's) and the record check
(19 of 19 items against ``runs/signoff.csv``); frozen, antenna, rebuilt,
levels and faults not applicable. Status lines:
``runs/excerpts/r18_release.txt``.

Hand-off views
--------------

``make handoff-links handoff-sdc handoff-models handoff-netlist
HANDOFF_RUN=R18`` in the same clone, beside the sign-off (about 18
minutes at 2 threads), then ``make handoff-check`` with R18's sign-off:
**HANDOFF CHECK PASS**, 54 of 54 rows
(``runs/excerpts/r18_handoff_check.rpt``), every row equal to R17's
check. Every timing model row is within 7.4 ps of the block's own paths
without derates (tolerance 10 ps); the port slacks of both hand-off SDCs
equal the sign-off's at every corner within 0.01 ps; the LEF matches the
database's outline, pins and layers; the GDS, SPEF and netlists are the
flow's and the sign-off's files. ``make handoff-check-selftest`` on R18's
views fails all three of its breaks, as it must: the fast model with 100 ps
more clock-to-output by 99.8 ps, the abstract as ORFS writes it on 7
layers, and the slow corner's slacks held to the fast sign-off by
217.25 ps. After the sign-off, ``make handoff HANDOFF_RUN=R18`` ran in
full in the same clone (21 minutes): it reused every flow stage, wrote
the views again and passed its check, 54 of 54; its timing models, LEF,
SDCs and check report equal the first ones byte for byte. The integration notes (doc/integration.rst) now give R18's
figures.

DRC on more windows
-------------------

The sign-off's drc check runs its deck on a draw of 87 of the die's 435
windows of 10 um. On R18's database it was run 14 times more, after the
sign-off, each with another draw::

   signoff run signoff/royan_crf.toml -D flow=<R18's build>/flow -D variant=eco --only drc --seed N -j 2 -v --out <folder>/seedN

for N from 1 to 14, up to six at a time (24 to 30 minutes each). All 14
passed with 0 markers in the judged rules (27,279 to 28,947 markers in 16
or 17 rules that stock blocks break too, not judged).
``scripts/drc_windows.py`` counts 262 distinct windows over the sign-off's
draw and these 14 (R8: 272). Excerpt: ``runs/excerpts/r18_drc_draws.txt``.
Which windows stay undrawn was not mapped on R18; on R8 they were nearly
all over the RAMs (empty GDS cells) or on the die's edge. The deck's
coverage stays a listed weakness.

Pictures
--------

``make layout-picture`` and ``make routed-picture`` on R18's final
database and GDS drew ``doc/images/layout.png`` and ``routed.png``.

Open after R18
--------------

- Setup at SS is 1.8 ps over its goal and the routed base 5.6 ps over 0.
- Hold at FF is +3.7 ps, the smallest margin of the release.
- The worst data-pin slew at SS is 318.1 ps against the 320 ps limit.
- The port register skew is 22.8 ps against the goal of 25, held there by
  the ECO stage's clock trim, which reads the slow corner only.
- The DRC deck ran on 87 of the 435 windows in the sign-off, and on 262
  distinct windows over 14 further draws; the rest were never checked.
