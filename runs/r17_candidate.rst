R17: release 1.1's flow with the supply fix and the ECO clock trim, to sign-off
==============================================================================

R17 began as ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh
clone of commit ``0d48a99`` (the clock input buffer with its supply pins
connected) with an empty build folder, at 15:37 UTC. Synthesis, floorplan,
placement, tree step, global route and detailed route ran there (detailed
route 2 h 24 min, peak 35.8 GB, beside a CI run and own timing sessions).
When its ECO stage began (20:07), the run was stopped, the clone was moved
to ``20bd15c``, whose flow differs from ``0d48a99`` only by the ECO stage's
clock trim (``928dfe9``; the other commits change the hand-off check and
documents), and ``make signoff`` was started again in it: the stage
digests kept synthesis to detailed route and redid the ECO stage, the
final stage, the own checks and the sign-off. **R17 is therefore not one
clean run of one commit**, and release 1.1 is not named on it. Since every
stage's inputs in that build folder are those of ``20bd15c`` and the runs
repeat exactly at a fixed thread count, a clean ``make signoff`` of
``20bd15c`` is expected to give the same figures; that run has not been
made.

Flow
----

Up to the ECO stage R17 equals R16 (synthesis netlist MD5 ``b3237760``,
tree step +24.3 ps, routed base +5.6 ps at SS): the supply fix changes no
cell, wire or timing. The ECO stage:

::

  ECO clock trim round 1: register mean 405.0 ps, latest 430.9 ps (+25.8) at lane\[1\].u_lane/word0\[59\]$_DFFE_PP_
  ECO clock trim: clkbuf_3_7_0_lane\[1\].u_lane\/gated_clk to BUFx12_ASAP7_75t_SL, 65 registers
  ECO clock trim round 2: register mean 404.9 ps, latest 426.3 ps (+21.4) at lane\[1\].u_lane/word0\[140\]$_DFFE_PP_
  ECO clock trim: clkbranch_0_1 to BUFx12_ASAP7_75t_SL, 63 registers
  ECO clock trim round 3: register mean 404.9 ps, latest 424.6 ps (+19.7) at lane\[1\].u_lane/word0\[112\]$_DFFE_PP_
  ECO clock trim: 2 clock buffers to SLVT
  ECO: 17 cells swapped to SLVT in all
  ECO hold fix: 0 cells to a slower Vt

Own checks, all PASS: SLVT share 9.0% of 113,754 cells; register skew
33.9 ps at SS (36.3 ps at FF), late insertion 292.8 / 404.8 / 424.6 ps at
SS and 175.9 / 248.3 / 273.2 ps at FF; 738 hold cells; routed base +5.6 ps
and 17 ECO swaps to SLVT (limits 0 ps and 100); lane loops met; floorplan,
four-state reset and scan shift simulation pass. The final GDS has MD5
``f4d9d7ab``.

Sign-off
--------

**SIGNOFF PASS for** ``royan_crf``: **27 checks pass** in modes func and
shift at SS, TT and FF, with the locked limits and the nine goals of 1.1
(lock, frozen, antenna, rebuilt, levels, faults and record not applicable
to this run); the grid check that failed in R16 passes (7 of 7). Its
``--record`` is ``runs/signoff.csv``. Excerpts:
``runs/excerpts/r17_summary.txt``, ``r17_paths_func.rpt``,
``r17_paths_shift.rpt``.

::

  PASS  goals        9 of 9 items passed, 0 s
  setup_slack_ns 0.011832 (at least 0.01)
  clock_power_mw 5.738 (at most 6.4)
  cell_power_mw 21.382 (at most 23)
  port_skew_ns 0.022845 (at most 0.025)
  SIGNOFF PASS royan_crf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table:: R17 against release 1.0 (R8), R15 and the targets of 1.1
   :header-rows: 1

   * - item
     - 1.0 (R8)
     - 1.1 target
     - R15
     - R17
   * - setup at SS on the routed base, before the ECO stage
     - -15.3 ps
     - >= 0 ps
     - +12.3 ps
     - +5.6 ps
   * - cells the ECO stage swaps to SLVT
     - 507
     - <= 100
     - 1
     - 17 (2 by the clock trim)
   * - sign-off setup at SS
     - +10.7 ps
     - >= +10 ps
     - +10.2 ps
     - +11.8 ps
   * - SLVT share of cells
     - 24.0%
     - <= 10%
     - 9.0%
     - 9.0%
   * - standard-cell leakage at TT
     - 0.35 mW
     - reported
     - 0.180 mW
     - 0.179 mW
   * - clock power at TT
     - 7.57 mW
     - <= 6.4 mW
     - 5.71 mW
     - 5.74 mW
   * - standard-cell power at TT
     - 24.18 mW
     - <= 23.0 mW
     - 21.36 mW
     - 21.38 mW
   * - register skew at SS
     - 76.1 ps
     - <= 50 ps, aim 40
     - 39.1 ps
     - 33.9 ps
   * - port register skew
     - 43.0 ps
     - <= 25 ps
     - 24.5 ps
     - 22.8 ps
   * - cells named hold in the final netlist
     - 1,760
     - <= 1,000
     - 840
     - 738
   * - hold (sign-off)
     - +5.2 ps at FF
     - >= 0
     - +8.3 ps at FF
     - +3.7 ps at FF
   * - function, latency, throughput
     - bit-exact, 57, 31.50
     - unchanged
     - bench 57, 31.5
     - bench 57, 31.5; mutants 29 of 30, 18 of 20 control

Other sign-off figures: setup +178.3 / +243.0 ps at TT / FF, hold
+18.6 / +13.8 ps at SS / TT; power 58.69 mW at TT (RAMs 37.31 mW); IR drop
VDD 1.899% (13.3 mV), VSS 1.494%; wire 625,574 um; cell area 14,655 um2;
worst clock slew 35.8 ps; DRC 0 judged markers on the sampled windows.

Hand-off views
--------------

``make handoff-links handoff-sdc handoff-models handoff-netlist
HANDOFF_RUN=R17`` beside the sign-off (1 h), then ``make handoff-check``
with the sign-off's tables: **HANDOFF CHECK PASS**, 54 of 54 rows
(``runs/excerpts/r17_handoff_check.rpt``). Every timing model row is within
7.4 ps of the session's own paths (tolerance 10 ps); the port slacks of
both hand-off SDCs equal the sign-off's at every corner; the LEF matches
the database's outline, pins and layers; the GDS, SPEF and netlists are
the flow's and the sign-off's files.

Release bars
------------

``signoff run signoff/royan_crf.toml -D flow=build/flow -D variant=eco -j 6
--release --out build/signoff/release`` on the same database: **SIGNOFF
PASS, 28 checks**, among them the record check (19 of 19 items against
R17's own ``--record``); lock, frozen, antenna, rebuilt, levels and faults
not applicable (the clone has no lock folder beside it).

Not done on R17
---------------

The layout pictures were not redrawn (the README's is R14's placed
database), and the integration notes were not rewritten with R17's
figures.
