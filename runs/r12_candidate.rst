R12: second release candidate of 1.1
====================================

R12 is main's flow at commit ``9c8a335`` (the same flow inputs as main's
later commits up to this record), built by ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` in a clone whose build folder held R10's
synthesis, floorplan and placement: their inputs are unchanged, so the
stage reuse (``scripts/flow_stages.py``) kept them and the flow ran from
the tree step on. Against R10 it carries one change for each of R10's
failures and misses:

- branch balance: a branch's delay-buffer count is chosen from its mean
  before any change, with the step that its own buffers gave (``97e5d74``);
- hold repair in the tree step after setup, with the RVT delay cells HB1
  to HB4 freed for it (``30601cb``);
- ECO stage: a path that holds by less than 3 ps at FF gets slower cells
  where setup allows (``74ca010``);
- leaf split: leaves of more than 20 registers are cut into groups of at
  most 16, and the sink balance fills no leaf beyond 20 (``90793aa``).

**It ends in SIGNOFF FAIL on two checks (clocks, goals)**, both smaller
misses than R10's, and the slack check, which R10 failed, passes. Two own
checks fail. With the rows of ``tb/pending`` that list these misses and
their causes, the same database was judged again (below).

Tree step and global route
--------------------------

Lane 1's branch kept no delay buffer (437.8 ps on the estimate, R10 478.7
ps). Four leaves of 21 to 32 registers were split, and the sink balance
moved 878 registers; no leaf holds more than 20 registers after it. The Vt
recovery took SLVT from 23.40% to 6.73% (18,780 cells to LVT). The setup
repair ended at +24.6 ps on the estimate and the hold repair inserted 652
cells (R10: 1,451), mostly ``HB4xp67_ASAP7_75t_R``. Global route: overflow
0, wire 811,426 um, 70 buffers and 43 hold buffers, setup +9.0 ps on the
global-route estimate (R10: +18.6 ps), worst at ``u_cfl/base[94]``; on the
placement estimate every group kept at least +26.6 ps, so the fall is in
the global-route parasitics of the predictor's paths and was not traced
further. The aim of routing only with about +15 ps at global route was not met; the
run was routed since the remaining time allowed one detailed route only.

Detailed route and ECO stage
----------------------------

Detailed routing took 72.7 minutes to 0 violations. The ECO stage read
**-3.0 ps of setup at SS on the routed base** (R10: +11.3 ps), swapped 15
cells to SLVT, which gave +12.4 ps, and found no slew miss and no SLVT
excess (8.89% against its 9% target). Its hold fix changed the two flops of
the one path under 3 ps at FF (the scan link from
``u_staging/scale_file[14][3]`` to ``u_dequant/out_coef[243]``, R10's
failing path) from LVT to RVT. The ECO session's own report after that
change read -543 ps of setup, while the final report of the stock finishing
step, a session of its own on the same extraction, read +12.45 ps and the
sign-off +12.4 ps; the session's timing after a register's master changes
is not to be trusted, and the stage's own check reads only its figures
from before the change. This is listed as a weakness.

Sign-off
--------

Excerpts: ``runs/excerpts/r12_summary.txt``, ``r12_paths_func.rpt``,
``r12_paths_shift.rpt``. The first sign-off run (``--record``) passed 25
checks and failed two:

- **clocks**: 14 clock pins over 60 ps at TT, up to 64.4 ps
  (``lane[1].u_lane/slot[5]``), all on lane 1's leaves. Lane 1's clock
  gate hangs on a leaf wire whose slew reaches 71 ps at the gate's CLK pin
  (own OpenSTA session on the sign-off's TT parasitics), and its leaves pass
  the slow edge on. An SLVT twin of the worst leaf drivers, tried in that
  session, brought the worst pin to 62.0 ps only, so no change that keeps
  the wires mends it; it needs a tree change (a buffer at the gate).
- **goals**: ``port_skew_ns`` 31.1 ps against 25. Lane 1's registers now
  arrive about 30 ps before the mean (``lane[1].u_lane/payload[110]`` at
  360.0 ps against 391.1 ps at SS): with no delay buffer the branch is
  early, with one (R10) it was late, since a buffer's step (28 to 38 ps) is
  larger than the distance to be made up. In mode func alone the port
  registers are within 30.3 ps at SS.

Figures: setup +12.4 ps at SS, hold +4.1 ps at FF and +9.0 ps at SS (both
modes), clock power 5.61 mW, standard-cell power 21.29 mW, standard-cell
leakage 0.176 mW, IR drop 1.898%, wire 631,529 um, 113,538 placed cells.

Own checks: ``check-vt-mix`` PASS (8.9%), ``report-cell-census`` PASS (695
hold cells), ``report-lane-loops``, ``check-floorplan``, ``reset-x`` and
``scan-sim`` PASS; ``report-clock-tree`` FAIL (register skew 59.5 ps at SS,
41.8 ps at FF; lane 1's registers from 385.5 ps, the ungated branch's to
445.0 ps), ``check-eco`` FAIL (routed base -3.0 ps, 15 swaps).

Judged with the pending rows
----------------------------

With ``tb/pending`` as committed, ``make signoff-checks THREADS=8`` on the
same database ended in **SIGNOFF OPEN for royan_crf: 26 checks pass; open:
clocks, goals** (not signed off). The own checks passed or read OPEN
(``report-clock-tree``, ``check-eco``), and the make target ended without
error. Its record check passed 19 of 19 items against the record that the
first run wrote in that checkout, which is not committed (main keeps
release 1.0's).
