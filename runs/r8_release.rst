R8: release rebuild with the input hold margin
==============================================

R8 is a fresh clone of commit ``02540fc`` with no build folder, built from
synthesis to GDS and signed off by the README's one command::

   make signoff THREADS=12 SIGNOFF_ARGS=--record

Against R7 it carries one change, from R7's record: the flow's branch of the
func constraints sets every input's minimum delay 30 ps earlier than its
budget (``input_hold_margin``), so that the flow's hold repairs add that
much delay on the input paths. Sign-off, the own checks and the hand-off
SDCs keep the budget. R7's record named a different next change, reading
the constraints again at global route and in the ECO session. It was not
made: the flow's stages after the tree load SDCs whose input delays already
carry a reference pin, and the sign-off's port-budget script (which the
mode SDCs source) states that OpenSTA
crashes some time after such a delay is replaced or unset (it refuses to do
so for the delays that it set itself). The margin
covers the same error without replacing any constraint. Its size is the
17.9 ps by which R7's flow misread the input hold at FF, plus the 8 ps that
the input paths lost from the repairs' 10 ps aim to the routed wires, plus
a few ps (doc/floorplan.rst, "Input hold margin in the flow").

Synthesis gave R7's netlist byte for byte (MD5 ``d8cb9ca8``), and the
floorplan and placed databases are R7's byte for byte (``2_floorplan.odb``,
``3_3_place_gp.odb``, ``3_place.odb``), since the change touches only
minimum delays; the databases part from the tree step on.

Tree step
---------

The tree step's hold repair started at -51.5 ps on the input stage's beat
register (in R7 the same paths were repaired to the 10 ps margin alone) and inserted 924
hold buffers (R7: 1,227), ending at +10.0 ps. Detailed placement after the
repair then moved cells by up to 44.5 um, and the stage ended at -9.0 ps of
setup and -6.7 ps of hold (R7: +0.2 ps and met); the repair at global route
takes both up again.

Global route
------------

Overflow 0, wire length 839,826 um (R7: 838,681). The repair before the
incremental route inserted 40 buffers in 20 nets for slew and load, and the
timing repair ended at +0.05 ps of setup with 127 hold buffers (R7: +0.05 ps
and 131); after the incremental route the stage reported -1.85 ps of setup
(-3.9 ps total).

The hold of the port paths was judged at this stage with the budgets'
reference register chosen again, as sign-off chooses it, on the
global-route estimate. During the run this was an ad-hoc timing session
(+18.0 ps at FF on the west stream); after it the same session became
``make report-port-hold-grt`` (``scripts/report_port_hold_grt.tcl``, which
routes the database globally again and reads the func constraints with
``SIGNOFF_MODE`` set, one corner at a time), and the figures below are from
that report, on R7's and R8's global-route databases:

.. list-table::
   :header-rows: 1

   * - worst hold, global-route estimate (ps)
     - R7 at FF
     - R8 at FF
     - R7 at SS
     - R8 at SS
   * - ``s_axis_*`` to the input stage
     - -11.6
     - +18.8
     - +14.4
     - +77.5
   * - ``scan_in`` to a chain's first flop
     - -9.8
     - +19.8
     - -5.7
     - +67.0
   * - ``rst_n``
     - +2.7
     - +25.2
     - +37.8
     - +82.8
   * - ``m_axis_tready``
     - +21.4
     - +20.9
     - +59.7
     - +62.4

R7's sign-off later read -15.8 ps at FF on the input paths, 4.2 ps below
this estimate, and -21.3 ps at SS on ``scan_in``, 15.6 ps below it; R8's
sign-off read +20.6 ps at FF and +60.9 ps at SS. The estimate is closer at
FF than at SS, and it was judged with that in mind.

Detailed route and ECO stage
----------------------------

Detailed routing took 54 minutes at 12 threads (peak 35.4 GB) and ended
with 0 violations, wire length 652,761 um. The ECO stage extracted the
routed base database in its own session. On the extracted wires, with the
flow's constraints, it read::

   ECO before:  worst slack max -15.3, tns max -178.3, worst slack min 5.2
   ECO setup pass 1: 93 endpoints under 10 ps, 507 cells to SLVT
   ECO setup pass 2: 0 endpoints under 10 ps, 0 cells to SLVT
   ECO hold pass 1: 0 endpoints under 1 ps, 0 swaps undone
   ECO slew: 0 drivers to SLVT
   ECO SLVT share before recovery: 28915 of 116450 cells, 24.83%, 967 over the 24.0% target
   ECO SLVT recovery: 967 cells to LVT; share 27948 of 116450 cells, 24.00%
   ECO after:   worst slack max 10.7, tns max 0.0, worst slack min 5.2

The hold figure includes the 30 ps margin on the inputs.

Own checks
----------

All six own checks of ``make signoff`` pass on R8's database: floorplan
check, four-state reset run, scan shift simulation through all 8 chains,
SLVT share (24.0% of 116,450 cells), clock tree report and lane loop
report. ``make report-path-groups`` also passes: every group meets setup
and hold at SS, the worst setup being the segment buffer write (+10.7 ps)
and the worst hold the predictor's scan link (+15.5 ps). At SS on the
extracted wires:

.. list-table::
   :header-rows: 1

   * - item
     - R7
     - R8
   * - register late arrival, min / mean / max (ps)
     - 344.4 / 375.1 / 417.5
     - 345.1 / 375.7 / 421.2
   * - register skew at SS / FF (ps)
     - 73.1 / 53.6
     - 76.1 / 56.8
   * - RAM late arrival, min to max (ps)
     - 314.9 to 391.1
     - 314.3 to 388.3
   * - hold buffers reported by the repairs (tree step + global route)
     - 1,227 + 131
     - 924 + 127 (last pass of each repair only, see below)
   * - cells named ``hold`` in the final netlist
     - 1,358
     - 1,760
   * - cells on the clock nets, all of the tree step or clock gates
     - 1,835 on 1,034 nets
     - 1,835 on 1,034 nets
   * - lane loop slack, lanes 0 to 3 (ps)
     - 203.2 / 215.4 / 231.1 / 204.2
     - 203.8 / 199.1 / 225.3 / 199.7
   * - staging RAM read setup (ps)
     - 24.7 / 56.1
     - 26.9 / 55.9
   * - segment-buffer RAM write setup (ps)
     - 11.6 to 25.9
     - 10.7 to 25.6
   * - input-port hold at SS / TT / FF (ps)
     - -21.3 / -17.6 / -15.8
     - +60.9 / +34.5 / +20.6

The repairs' own counts (924 + 127) and the 1,760 cells named ``hold`` in
the final netlist differ. R6's record notes that a repair step reports one
insertion where it places a chain, and the tree step's progress table here
also restarts its buffer column once, at 705; the difference was not traced
further. By the netlist's count the margin cost about 400 hold cells
against R7, and the total stays under a fifth of R2's 10,189.

Verdict
-------

**SIGNOFF PASS: 28 checks pass** in modes func and shift at SS, TT and FF,
with the die-area goal; frozen, antenna, rebuilt, levels, faults and record
are not applicable to this run. The run recorded its figures with
``--record``; that ``runs/signoff.csv`` is committed. Excerpts:
``runs/excerpts/r8_summary.txt``, ``r8_paths_func.rpt``,
``r8_paths_shift.rpt``, ``r8_lane_loops.rpt``.

.. list-table::
   :header-rows: 1

   * - check
     - R7
     - R8
   * - setup, func (SS / TT / FF, ps)
     - +11.6 / +184.0 / +250.3
     - +10.7 / +183.6 / +248.7
   * - hold, func (SS / TT / FF, ps)
     - -21.3 / -17.6 / -15.8
     - +15.5 / +10.1 / +5.2
   * - setup, shift at SS (ns)
     - +4.75
     - +4.73
   * - slew (worst, ps)
     - 296.1 at SS, none over
     - 295.7 at SS, 251.2 at FF, none over
   * - routing rules, deck markers in judged rules
     - 0; 0
     - 0; 0 (87 of 435 windows; 28,971 markers in 17 rules not judged)
   * - SLVT share
     - 24.0%
     - 24.0%
   * - IR drop VDD / VSS
     - 1.915% / 1.495%
     - 1.916% / 1.495%
   * - power at TT, workload
     - 61.47 mW
     - 61.51 mW (RAMs 37.32 mW, clock 7.57 mW)
   * - port register skew at SS (at most 47.2 ps)
     - 40.0 ps
     - 43.0 ps
   * - placed cells, cell area, wire length
     - 116,048; 14,918 um2; 651,880 um
     - 116,450; 14,947 um2; 652,761 um

The hold of every input path now has at least 20.6 ps at FF. The worst
hold of the design moved inside it, to scan links from the row transform
into the column transform and the predictor (+5.2 ps at FF,
``u_idct_row/out_coef[239]`` to the SI pin of ``u_idct_col/right[29]``),
which the flow repairs at its 10 ps margin. The port register skew rose to
43.0 ps (``u_input/beat_data[33]`` at 393.5 ps against a mean of 350.6 ps
at SS), 4.2 ps under the sign-off's limit; the margin does not touch the
clock tree, and this figure stays a weakness.

Release run and hand-off views
------------------------------

On the same database, in the same checkout, the sign-off was run again for
release::

   signoff run signoff/royan_crf.toml -D flow=build/flow -D variant=eco --release -j 6 -v --out build/signoff/release

It ended in **SIGNOFF PASS with 29 checks**: the 28 of the first run and the
record check, whose 17 items compare the run's figures with the
``runs/signoff.csv`` that the first run wrote (setup and hold slack within
18.9 ps, 2% of the period; the other figures within 2% of their value). No item is pending, so ``--release`` found nothing
open.

``make handoff HANDOFF_RUN=R8`` ran beside it in the same checkout, reused
every flow stage and took 24 minutes; its check passes on all 54 rows (for
example ``clk`` to ``m_axis_tvalid`` setup at SS: model 335.3 ps, block
without derates 342.1 ps, sign-off 313.5 ps; ``s_axis_tdata`` hold at FF:
32.7, 38.9 and 23.1 ps). The integration notes carry R8's figures.

DRC on more windows
-------------------

The deck of the sign-off's drc check runs on a draw of 87 of the die's 435
windows of 10 um. On R8's database it was run 14 times more, alone, each
with another draw::

   signoff run signoff/royan_crf.toml -D flow=build/flow -D variant=eco --only drc --seed N -j 3 -v --out build/signoff/drc_seedN

for N from 1 to 14. All 14 passed with 0 markers in the judged rules
(27,309 to 29,574 markers in the 17 rules that stock blocks break too, not
judged). ``scripts/drc_windows.py`` counts 272 distinct windows over the
sign-off's draw and these 14 (222 after the first five seeds, 257 after
nine). The draws fall again and again on the same part of the die: the
windows never drawn are nearly all over the RAMs, whose GDS cells are empty,
or on the die's edge, where only 9 of the 84 edge windows were drawn. The
edge rows hold the pins and the first rows of cells, so the deck has not
been run there; this stays a listed weakness.
