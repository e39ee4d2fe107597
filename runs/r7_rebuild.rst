R7: clean rebuild with the corrected ECO stage and the fanout limit
===================================================================

R7 is a fresh clone of commit ``0363d3e`` with no build folder, built from
synthesis to GDS and signed off by the README's one command::

   make signoff THREADS=8 SIGNOFF_ARGS=--record

Against R6 it carries three changes, each from R6's record: nets of over
48 sinks are split in the flow's repairs (``set_max_fanout`` in the flow's
branch of the func constraints), the ECO stage extracts the routed base
database in a session of its own, and the ECO stage returns slack-rich SLVT
cells to LVT down to 24%. Synthesis gave R6's netlist byte for byte (MD5
``d8cb9ca8``).

Placement and tree step
-----------------------

The placement repair found 270 fanout violations beside its 859 slew
violations and inserted 2,575 buffers in 887 nets (R6: 2,448 in 860). The
tree step then reported 1,227 hold buffers (R6: 795) and ended with +0.2 ps
of setup and hold met (R6: -1.8 ps). The RAM lines changed with the new
placement: the six segment-buffer RAMs took the level-1 net of their three
candidates (R6: level 0 for five of them), the staging RAMs again level 2.

Global route
------------

Overflow 0, wire length 838,681 um (R6: 833,310). The repair before the
incremental route inserted 40 buffers in 20 nets for slew and load, and
the timing repair ended at +0.05 ps of setup with 131 hold buffers (R6:
-7.4 ps and 279). With no overflow and setup met, the run went on to
detailed routing.

Detailed route and ECO stage
----------------------------

Detailed routing took 80 minutes at 8 threads and ended with 0 violations
(33,168 after the first pass). The ECO stage's extraction ran in its own
session. With both corners loaded and the extracted wires, the routed base
database missed setup by 9.8 ps (81.1 ps total over 81 endpoints), held
+2.1 ps of hold, and had no pin over its slew limit::

   ECO before:  worst slack max -9.8, tns max -81.1, worst slack min 2.1
   ECO setup pass 1: 81 endpoints under 10 ps, 475 cells to SLVT
   ECO setup pass 2: 0 endpoints under 10 ps, 0 cells to SLVT
   ECO hold pass 1: 0 endpoints under 1 ps, 0 swaps undone
   ECO slew: 0 drivers to SLVT
   ECO SLVT share before recovery: 28883 of 116048 cells, 24.89%, 1032 over the 24.0% target
   ECO SLVT recovery: 1032 cells to LVT; share 27851 of 116048 cells, 24.00%
   ECO after:   worst slack max 11.6, tns max 0.0, worst slack min 2.1

The 10 ps margin was reached in one pass (R6: seven passes and still
+1.6 ps), and the fanout limit left no slew miss to repair. The GDS merge
printed no "Joining path" warning.

Own checks
----------

All six own checks of ``make signoff`` pass on R7's database: floorplan
check, four-state reset run, scan shift simulation through all 8 chains,
SLVT share (24.0% of 116,048 cells), clock tree report and lane loop
report. At SS on the extracted wires:

.. list-table::
   :header-rows: 1

   * - item
     - R6
     - R7
   * - register late arrival, min / mean / max (ps)
     - 328.8 / 372.2 / 424.7
     - 344.4 / 375.1 / 417.5
   * - register skew at SS / FF (ps)
     - 95.9 / 71.1
     - 73.1 / 53.6
   * - RAM late arrival, min to max (ps)
     - 254.0 to 403.6
     - 314.9 to 391.1
   * - hold buffers reported by the repairs (tree step + global route)
     - 795 + 279
     - 1,227 + 131
   * - cells named ``hold`` in the final netlist
     - 1,918
     - 1,358
   * - cells on the clock nets, all of the tree step or clock gates
     - 1,832 on 1,020 nets
     - 1,835 on 1,034 nets
   * - lane loop slack, lanes 0 to 3 (ps)
     - 263.0 / 246.5 / 220.3 / 256.0
     - 203.2 / 215.4 / 231.1 / 204.2
   * - staging RAM read setup (ps)
     - 29.4 / 89.6
     - 24.7 / 56.1
   * - segment-buffer RAM write setup (ps)
     - 1.6 to 27.1
     - 11.6 to 25.9

The RAM clocks came closer to the registers (the earliest RAM at 314.9 ps
against R6's 254.0 ps), and the register skew fell to 73.1 ps; the 40 ps
aimed at is still missed.

``make report-path-groups`` fails on R7: the input ports' hold at SS is
-21.3 ps (``scan_in[4]`` to the SI pin of ``lane[2].u_lane/word1[218]``
through the port buffer alone). Every other group meets setup and hold; the
worst setup is 11.6 ps (segment buffer write).

Verdict
-------

**SIGNOFF FAIL: 27 checks pass, slack fails** (hold on input-port paths).
Routing (0 violations, 0 opens, 0 shorts), DRC (0 markers in judged rules
on 87 of 435 windows), LVS, electrical (worst slew 296.1 ps at SS, 244.7 ps
at FF, against 320 ps), IR drop, power, clocks and the function checks
pass. The run recorded its figures with ``--record``; that
``runs/signoff.csv`` is committed. Excerpts: ``runs/excerpts/r7_summary.txt``,
``r7_paths_func.rpt``, ``r7_paths_shift.rpt``, ``r7_lane_loops.rpt``.

.. list-table::
   :header-rows: 1

   * - check
     - R6
     - R7
   * - setup, func (SS / TT / FF, ps)
     - +1.6 / +136.6 / +182.4
     - +11.6 / +184.0 / +250.3
   * - hold, func (SS / TT / FF, ps)
     - +11.4 / +5.7 / +0.8
     - -21.3 / -17.6 / -15.8 (2, 3 and 104 endpoints)
   * - slew (worst, ps)
     - 333.7 at FF, 20 pins over
     - 296.1 at SS, none over
   * - routing rules, deck markers
     - 42,106; 36,953
     - 0; 0
   * - SLVT share
     - 25.1%
     - 24.0%
   * - IR drop VDD / VSS
     - 1.921% / 1.494%
     - 1.915% / 1.495%
   * - power at TT, workload
     - 61.62 mW
     - 61.47 mW
   * - port register skew at SS (at most 47.2 ps)
     - 21.7 ps
     - 40.0 ps
   * - placed cells, cell area, wire length
     - 116,437; 14,964 um2; 647,049 um
     - 116,048; 14,918 um2; 651,880 um

The fanout limit closed the slew class (its fourth attempt), the ECO
stage's own extraction session kept the patches, and the SLVT recovery
kept the share at 24.0%.

Cause of the hold failure
-------------------------

All 104 misses at FF start at input ports: 97 at ``s_axis_tdata`` bits into
``u_input/beat_data``, 5 at ``scan_in`` into the SI pin of a chain's first
flop, and ``s_axis_tuser`` and ``s_axis_tlast``. Port paths count from the
mean register arrival, and on R7's routed tree the input registers arrive
late: the sign-off's port skew is 40.0 ps at SS (``u_input/beat_data[47]``
at 390 ps against a mean of 350 ps), near its 47.2 ps limit, where R6 had
21.7 ps. The flow did not see these misses. Its stages after the tree time
the ports against the register that the constraints picked at the tree step
as the one at the mean arrival, on the placement estimate
(``u_config/active_tag[6]`` in ``5_route.sdc``); the sign-off picks the
register at the mean of the routed tree (``u_cfl/base[217]``). The ECO
stage's own timing therefore read +2.1 ps of hold where the sign-off reads
-15.8 ps at FF, and its swaps cannot add delay to a short path anyway.

The next change, not yet made or run: read the mode constraints again at
global route and in the ECO session, so that the port budgets count from
the current tree, and give the hold repair of port paths their own margin
at global route, where buffers can still be added.

Hand-off views
--------------

``make handoff HANDOFF_RUN=R7`` ran in full in the same clean checkout,
beside the own checks and the sign-off, reused every flow stage and took 35
minutes; its check passes on all 54 rows (for example ``clk`` to
``m_axis_tvalid`` setup at SS: model 333.1 ps, block without derates
339.8 ps, sign-off 311.1 ps). The integration notes keep R6's figures.
These views come from a database that fails hold on input-port paths.
