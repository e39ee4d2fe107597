R14: release run of 1.1
=======================

R14 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone
with an empty build folder, started at commit ``2c5bc7d``. After its
detailed route the clone was moved forward (``git pull --ff-only``) to
``7744f0b`` and, after the first ECO stage below, to ``be5fa28``, and
``make signoff`` was started again in the same folder each time. Between
``2c5bc7d`` and ``be5fa28`` only the ECO stage (``flow/scripts/eco.tcl``
and its settings), documents and CI change, so the stage reuse kept
synthesis to detailed route, whose inputs are the same in the three
commits, and redid the ECO stage, the final stage, the own checks and the
sign-off. A clean run of ``be5fa28`` builds the same stages from the same
inputs; that run itself has not been made.

Synthesis to global route reproduced R13: the synthesis netlist has the
same MD5 (``b3237760``), the branch target was 415.8 ps and global route
ended at +20.74 ps with no overflow.

ECO stage
---------

R13 failed sign-off on the slew of seven pins of ``u_cfl/net15130`` at FF
(326.9 ps against 320; run record R13). The ECO stage now changes the
loads of such a net to their RVT twins, which have less input
capacitance.

- First ECO stage (commit ``7744f0b``): only loads with more than 60 ps of
  setup slack qualified, and 2 of the net's 43 did, since the net carries
  the block's worst setup paths (its loads have 14.1 to 264.7 ps at SS,
  most under 60). The seven pins stayed at 326.7 ps at FF in the stage's
  own report, and the sign-off of that database was stopped.
- Own timing sessions on that final netlist and its extraction: changing
  the loads with more than 40, 30, 25, 20 and 15 ps of setup slack at SS
  (10 to 18 loads) gives 322.0, 320.0, 318.5, 316.0 and 315.6 ps at FF.
- Second ECO stage (commit ``be5fa28``, floor 20 ps): 17 loads changed, 2
  changed back because their paths fell under the 10 ps setup margin, so
  15 stayed RVT (``5_4_eco_loads.txt``). The stage's own report then shows
  no pin over its slew limit and a worst setup of +10.2 ps on the base
  extraction (+12.3 ps before the stage). As in R13, it swapped no cell
  for setup and one slew driver to SLVT (``u_dequant/_21557_``, whose
  register pin read 321.2 ps), returned 480 cells to LVT (9.42% to 9.00%
  SLVT) and gave 2 cells a slower Vt for hold.

Sign-off
--------

**SIGNOFF PASS for** ``royan_crf``: **27 checks pass** in modes func and
shift at SS, TT and FF, with the locked limits and the nine goals of 1.1
(lock, frozen, antenna, rebuilt, levels, faults and record not applicable
to this run); ``--record`` wrote runs/signoff.csv. All own checks pass.
Excerpts: ``runs/excerpts/r14_summary.txt``, ``r14_paths_func.rpt``,
``r14_paths_shift.rpt``, ``r14_clock_tree_slow.rpt``.

.. list-table:: R14 against release 1.0 (R8) and the targets of 1.1
   :header-rows: 1

   * - item
     - 1.0 (R8)
     - 1.1 target
     - R14
   * - routed base setup at SS before the ECO stage (``make check-eco``)
     - -15.3 ps
     - >= 0 ps
     - +12.3 ps
   * - cells swapped to SLVT by the ECO stage
     - 507
     - <= 100
     - 1
   * - sign-off setup at SS
     - +10.7 ps
     - >= +10 ps
     - +10.2 ps (TT +194.1, FF +249.8)
   * - sign-off hold
     - +5.2 ps (FF)
     - >= 0
     - +8.3 ps (FF; TT +14.2, SS +18.6)
   * - SLVT share (``make check-vt-mix``)
     - 24.0%
     - <= 10%
     - 9.0% of 113,863 cells
   * - standard-cell leakage at TT
     - 0.35 mW
     - reported
     - 0.180 mW
   * - ``clock_power_mw`` at TT
     - 7.57 mW
     - <= 6.4 mW
     - 5.71 mW
   * - standard-cell power at TT
     - 24.18 mW
     - <= 23.0 mW
     - 21.36 mW
   * - register skew at SS (``make report-clock-tree``)
     - 76.1 ps
     - <= 50 ps, aim 40
     - 39.1 ps (408.0 to 447.1 ps; 38.0 ps at FF)
   * - port register skew (``port_skew_ns``)
     - 43.0 ps
     - <= 25 ps
     - 24.5 ps
   * - cells named hold (``make report-cell-census``)
     - 1,760
     - <= 1,000
     - 840
   * - clock-pin slew at TT
     - within 60 ps
     - <= 60 ps
     - 36.6 ps
   * - worst data-pin slew at FF
     - 251.2 ps
     - <= 320 ps
     - 317.3 ps (``u_cfl/place15130/A``)
   * - function, latency, throughput
     - bit-exact, 57, 31.50
     - unchanged
     - sign-off bench: 57 cycles on every segment, 31.5 cycles per area;
       mutants 29 of 30 and 18 of 20 (control)
   * - power at TT, IR drop
     - 61.51 mW, 1.916%
     - reported, <= 3%
     - 58.67 mW (37.31 mW in the RAMs), 1.899%

Setup at SS is 0.2 ps over the goal of +10 ps: the load swaps took it
from +12.3 ps on the routed base to +10.2 ps, since the net of the slew
miss carries the block's worst paths (run record R13). That margin is
thin; a net split before detailed routing, which the repairs at global
route did not do because their estimate put the net under the 15% slew
margin, would remove the cause.

Run time: the clean clone to the end of detailed route took 1 h 58 min at
8 threads (detailed route about 59 minutes), beside CI runs and own timing
sessions; the second ECO stage, the final stage, the own checks and the
sign-off then took 33 minutes together, beside the hand-off views. The
times vary with the machine and its load.

``signoff run signoff/royan_crf.toml -D flow=build/flow -D variant=eco -j 6
--release --out build/signoff/release`` on the same database: **SIGNOFF
PASS with 28 checks**, the record check 19 of 19 items against R14's
runs/signoff.csv.

Hand-off views
--------------

``make handoff-views`` (``HANDOFF_RUN=R14``) ran in full on R14's final
database, and ``make handoff-check`` **fails 13 of its 54 rows**
(``runs/excerpts/r14_handoff_check.rpt``): every timing model's worst port
slack must lie within 10 ps of the routed block's own, without derates,
and the models now differ by 10.3 to 13.0 ps on output setup, input setup
and ``m_axis_tready`` hold at SS and TT, and on input setup and
``m_axis_tready`` hold at FF (release 1.0's R8: within 8.7 ps on all 21).
The signs are those of a model whose clock arrives about 11 ps later than
the block's (outputs read worse, inputs' setup better and their hold
worse); the cause has not been traced. The SDC, LEF, GDS, SPEF and
netlist rows pass, and each hand-off SDC gives the sign-off's slack on
every port path to 0.01 ps.

Open after R14
--------------

- A clean ``make signoff`` of one commit from nothing (R14 was moved from
  ``2c5bc7d`` to ``be5fa28`` after its detailed route).
- The hand-off check's 13 model rows, above.
- The thin setup margin at SS (+10.2 ps against the goal of +10 ps).
