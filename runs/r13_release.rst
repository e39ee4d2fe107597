R13: third release candidate of 1.1
===================================

R13 is a clean ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` of commit
``af8bc09`` in a fresh clone with an empty build folder (a first start of
it was cut off with the machine during routing, and it was started again
from nothing). Against R12 it
changes the tree step only (``flow/scripts/cts_post.tcl`` and the scripts
that it sources); RTL, constraints, floorplan, placement and the stages
after the tree are R12's.

Causes taken from R12
---------------------

Read on R12's routed database with the sign-off's SS and TT extractions, in own
timing sessions (scripts not committed; the figures below are theirs):

- Lane 1's clock gate hung on ``clknet_leaf_2_clk``, a net of one gate and
  one buffer spread over 155 um, with 74 ps of slew at its CLK at TT. The
  flow's estimate (M5's wire RC for clocks) read the gate's CLK 52.6 ps
  later than the extraction, against 37 to 45 ps for the other gates: the
  branch was balanced on a figure 12 ps too late, and ended 15.4 ps early.
- The ungated branch's groups of leaves (the leaf buffers that one buffer
  drives) had mean arrivals from 389 to 435 ps at SS. Those under buffers
  with 8 to 20 leaf buffers were 25 to 45 ps later than those with 1 to 5,
  with input slews at the leaves of 37 to 88 ps; 61 leaf buffers in the
  tree drove no register at all. This spread, not the branch means, made most of the 59.5 ps of
  register skew.
- With M7's wire RC for clocks, the placement estimate of the same
  database came within 6 ps of the extraction for eleven of the twelve
  branch means (the ungated one 9.7 ps late) and within 3.5 ps for the
  ungated branch's sixteen group means.
- Leaves: each register adds about 1 ps of slew at TT (a fit over 767
  leaves, residual 1.8 ps); one leaf of 20 registers read 60.0 ps.

Changes (commit ``af8bc09``)
----------------------------

- Clock arrivals after the tree are estimated with M7's wire RC.
- Branch balance with measured chains: each branch's mean is measured
  with none, one of six LVT buffers or one of three pairs in front of its
  root (per-net parasitics and an incremental timing update, 2 to 6 s a
  trial); a clock gate on a CLK net of more than 25 um always gets one.
- Leaf cap 16 registers.
- Branch split: a tree buffer driving more than 8 tree buffers is split
  (not under a clock gate).
- Group balance: a measured chain in front of each group's driver, target
  by least largest distance, up to three correction rounds.
- Tree buffers without sinks are removed after the sink balance.

Trials
------

Each trial ran the tree step and global route on R12's synthesis,
floorplan and placement (the stage reuse kept them) and was judged on the
placement estimate with M7's clock wire RC at the tree step and on the
global-route report.

.. list-table::
   :header-rows: 1

   * - trial
     - what differed
     - result
   * - a
     - branch split also under clock gates; 0.2 ps a buffer in the group
       target
     - register skew 40.9 ps at SS on the estimate: the scale branch 24.9
       ps late, its gate driving three copies after the split. Global
       route +20.8 ps, overflow 0, SLVT 9.2%, 836 hold cells
   * - b, c
     - sink band 15 ps; setup margin 35 ps
     - stopped in the tree step for the fixes of a and d; no figures
   * - d
     - 0.02 ps a buffer in the branch target too
     - register skew 26.7 ps at SS, but chains of two buffers on most
       branches: 30 ps more insertion delay than e
   * - e
     - commit ``af8bc09``
     - register skew 25.8 ps at SS, 21.4 at FF, 22.1 at TT; largest
       distance from the mean 17.0, 12.6 and 14.7 ps; highest clock-pin
       slew at TT 37.4 ps (R12's database on the same estimate: 57.3,
       sign-off 64.4). Global route +20.7 ps (R12 +9.0), overflow 0, SLVT
       9.4%, 840 hold cells

Result
------

The clean run reproduced trial e to the tree step (the branch target,
415.8 ps, and global route's +20.74 ps and 840 hold cells are the same),
and took 2 h 17 min from start to the end of the own checks at 8 threads
(detailed routing about 66 minutes), and 22 minutes more for the sign-off.

**SIGNOFF FAIL: 26 checks pass, electrical fails.** Every other check
passes, among them slack, clocks (clock-pin slew 36.6 ps at TT, against
R12's 64.4) and the nine goals (port skew 24.5 ps against 25). All six own
checks pass.

- electrical: 7 pins of one net over the slew limit at FF, in both modes,
  by up to 6.9 ps (``u_cfl/place15130/A``, 326.9 ps against 320). The net,
  ``u_cfl/net15130``, is driven by a placement buffer (``BUFx6f``) and has
  43 pins over a box of 39 x 31 um and 143 um of wire on M2 to M6 (125
  vias from M2 to M3). The driver's own slew is 10 ps; the far pins read
  318 ps at SS and 315 ps at TT, so the wire makes the slew, and the ECO
  stage's slew fix, which swaps the driver to its SLVT twin, did not change
  it. Global route's estimate with its 15% slew margin had not flagged it.
  Read in an own timing session of the sign-off's netlist and FF
  extraction (``report_net``, ``report_checks -through``), and in the ECO
  stage's log, which gives the same 326.88 ps before and after its swaps.

.. list-table:: R13 against R12 and the targets of 1.1
   :header-rows: 1

   * - item
     - target
     - R12
     - R13
   * - routed base setup at SS before the ECO stage (``make check-eco``)
     - >= 0 ps
     - -3.0 ps
     - +12.3 ps
   * - cells swapped to SLVT by the ECO stage
     - <= 100
     - 15
     - 1
   * - sign-off setup at SS
     - >= +10 ps
     - +12.4 ps
     - +14.1 ps
   * - sign-off hold
     - >= 0
     - +4.1 ps (FF)
     - +8.3 ps (FF)
   * - SLVT share (``make check-vt-mix``)
     - <= 10%
     - 8.9%
     - 9.0%
   * - standard-cell leakage at TT
     - reported
     - 0.176 mW
     - 0.180 mW
   * - ``clock_power_mw`` at TT
     - <= 6.4 mW
     - 5.61 mW
     - 5.71 mW
   * - standard-cell power at TT
     - <= 23.0 mW
     - 21.29 mW
     - 21.36 mW
   * - register skew at SS (``make report-clock-tree``)
     - <= 50 ps, aim 40
     - 59.5 ps
     - 39.1 ps (408.0 to 447.1 ps; 38.0 ps at FF)
   * - port register skew (``port_skew_ns``)
     - <= 25 ps
     - 31.1 ps
     - 24.5 ps
   * - clock-pin slew at TT
     - <= 60 ps
     - 64.4 ps
     - 36.6 ps
   * - hold cells (``make report-cell-census``)
     - <= 1,000
     - 695
     - 840
   * - data-pin slew (electrical)
     - Liberty limit, 320 ps
     - within
     - **326.9 ps on 7 pins at FF (fails)**

The lane-1 branch is still the widest (registers 410.8 to 447.1 ps at SS,
36.3 ps), and the register with the latest clock, ``lane[1].u_lane/word0[59]``,
sets the maximum.

Changes after R13
-----------------

A first change (commit ``2c5bc7d``) gave the ECO stage a second session
that split such a net: a ``BUFx6f`` halfway between the driver and the
centroid of the loads over 92% of the limit took them over, was legalised
with every other cell locked, and the two nets were routed again by
incremental global and detailed route. Tried on a copy of R13's signed-off
database, it found this one net (19 loads over 294.4 ps) and placed the
buffer at (197.24, 75.77) um, but the detailed router then went over the
whole die (about 30 GB) and stopped after 25 minutes with DRT-1231 (no
access point) on the D pin of ``u_cfl/out_samples[309]``, a register near
the driver that the change did not touch. That session is taken out again.

In its place (commit after ``2c5bc7d``), ``flow/scripts/eco.tcl`` changes
the loads of such a net to their RVT twins, whose inputs have about 8%
less capacitance than SLVT's, where each keeps more than 60 ps of setup
slack; no cell moves and no wire changes. In an own timing session of
R13's signed-off netlist and FF extraction, the 22 SLVT and LVT loads of
``u_cfl/net15130`` so changed took its worst pin from 326.9 to 315.2 ps
(``replace_cell``, then the slew of every load pin).

The same commit ``2c5bc7d`` fixed the stage reuse: the ECO stage's
settings were hashed into the first stage's digest, so changing one of
them cleared every stage of the folder, which is how R13's databases were
lost before a change could be tried on them alone.
