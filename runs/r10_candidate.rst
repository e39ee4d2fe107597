R10: first release candidate of 1.1
===================================

R10 is a fresh clone of commit ``8480247`` with an empty build folder,
built from synthesis to GDS and signed off by the README's one command::

   make signoff THREADS=8 SIGNOFF_ARGS=--record

on a 15-core machine that ran other runs beside it (CI, and the tree and
global-route stages of R11). It carries release 1.1's RTL change (the
segment buffer's write controls a cycle ahead, commit ``b55685d``) and the
flow of ``8480247`` (BUFx6f leaves without dummy loads, branch and sink
balance, the RAMs' own clock branch, Vt recovery after the tree, repair
margin 25 ps, input hold margin 10 ps). **It ends in SIGNOFF FAIL** on
three checks (slack, clocks, goals), and two own checks fail; the causes
are below, and commits after it address each one (run R12).

Synthesis gave 112,886 cells (1.0: 114,421), MD5 of the netlist
``b3237760``. The stages took 4 min (synthesis), 13 min (floorplan and
placement), 12 min (tree), 15 min (global route) and 68 min (detailed
route, peak 35.1 GB).

Tree step
---------

The branch balance put one delay buffer in front of eight of the twelve
branches. Lane 1's branch got a buffer, lost it and got it again in the
balance's third round, and ended 38.5 ps later than before (478.7 ps
against 440.2 ps on the estimate at SS), the latest branch by 14 ps; the
script chose each round's count from the mean after the previous round and
forgot the step that it had measured once the buffer was gone. The sink
balance then moved 1,089 registers in four passes. Its limit of six added
registers a leaf counted one pass only, so over four passes a leaf could
take 24.

The RAMs' branch has one trunk buffer from the ``clk`` port and chains of
three to five buffers. The segment-buffer RAMs were clocked 21 to 67 ps
after their first arrival (their write setup was -25.7 to +46.2 ps with
over 427 ps of read setup), within 12 ps of their targets. The Vt recovery
took SLVT from 23.40% to 6.89% (18,606 cells to LVT, 93 back). The repair
then ended at +24.6 ps of setup and +9.8 ps of hold on the estimate, with
1,451 hold buffers in one pass (the worst input path started at -82.9 ps at
FF, ``u_input/beat_data[116]``).

Global route
------------

Overflow 0 after the router's extra iterations, wire 814,909 um. The repair
resized 1,809 cells (1,547 of them to a faster Vt), added 37 buffers and 78
hold buffers, and the stage ended at +18.6 ps of setup (1.0's R8: -1.85 ps).
On the global-route database: SLVT 9.2% (``make check-vt-mix``), 1,529
hold cells (``make report-cell-census``), register skew 67.5 ps at SS on
the estimate with lane 1's branch 25 ps late (``make report-clock-tree``).

Detailed route and ECO stage
----------------------------

The router ended with 0 violations after 67.5 minutes. The ECO stage read
**+11.3 ps of setup at SS on the routed base** before any change (R8:
-15.3 ps), swapped no cell for setup and 2 slew drivers to SLVT (four pins
of ``u_dequant/out_coef[128]``'s and ``[129]``'s nets were up to 16.1 ps
over the 320 ps limit at SS), and returned 186 SLVT cells to LVT to reach
its 9% target. It read -2.1 ps of hold at FF and does not repair hold.

Sign-off
--------

Excerpts: ``runs/excerpts/r10_summary.txt``, ``r10_paths_func.rpt``,
``r10_paths_shift.rpt``. 24 checks pass; three fail:

- **slack**: hold -2.1 ps at FF in both modes, on the scan link from
  ``u_staging/scale_file[14][3]`` to the SI pin of
  ``u_dequant/out_coef[243]``, with no cell between the two flops: the
  launching register sits on the ungated branch at 204.6 ps (FF), the
  capturing one on the dequantizer's branch at 250.1 ps. The flow's repairs
  aim at 10 ps and the routes took 12 ps of it; nothing after the ECO
  stage's reading repairs hold.
- **clocks**: clock-pin slew at TT up to 83.8 ps against 60 ps, on 66 of
  8,601 pins, all on four leaves of 27 to 51 registers (two BUFx6f leaves
  of 31 and 36 registers, one of 27, and a BUFx12 net of 51 under the
  dequantizer's scale gate), which the sink balance had filled; leaves of
  17 and 24 registers reached 57.4 and 59.6 ps (own OpenSTA session on the
  sign-off's TT parasitics).
- **goals**: ``port_skew_ns`` 30.4 ps against the goal of 25 ps. The figure
  is the worst over both modes. In mode func the port registers lie within
  21.0 ps of the mean at SS (18.6 at TT, 17.6 at FF; the sign-off's item
  text, ``u_input/beat_data[115]``). In mode shift ``scan_en`` is free
  (finding a on release 1.0), so every register is a port register there,
  and the figure is the whole register population's distance from the mean:
  ``u_raster/in_time[1]`` 30.4 ps early at SS.

The other goals pass: setup +11.3 ps at SS (goal +10), clock power 5.63 mW
(goal 6.4; R8 7.57 mW), standard-cell power 21.38 mW (goal 23.0; R8 24.18
mW), and the standard-cell leakage is 0.179 mW at TT (R8: 0.35 mW).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - R10
     - R8 (1.0)
   * - ``check-vt-mix`` (SLVT at most 10%)
     - PASS, 9.0% of 114,329 cells
     - 24.0% (limit then 25%)
   * - ``check-eco`` (routed base >= 0 ps, at most 100 swaps)
     - PASS, +11.3 ps, 2 swaps
     - -15.3 ps, 507 swaps
   * - ``report-clock-tree`` (register skew at SS at most 50 ps)
     - FAIL, 59.3 ps at SS (385.9 to 445.2 ps), 43.8 ps at FF
     - 76.1 ps at SS, 56.8 ps at FF
   * - ``report-cell-census`` (at most 1,000 hold cells)
     - FAIL, 1,529
     - 1,760
   * - ``report-lane-loops``
     - PASS, 143.3 to 251.4 ps
     - 199.1 to 225.3 ps
   * - ``check-floorplan``, ``reset-x``, ``scan-sim``
     - PASS
     - PASS

The hold cells are the repairs' own counts exactly (1,451 in the tree step,
78 at global route). In R8 the tree step's hold repair printed a progress
table that started again once, at 705 buffers, and its closing line counted
only the last pass (924); 705 + 924 + 127 = 1,756 of R8's 1,760. The tree
holds 1,058 cells (846 BUFx6f leaves, 170 BUFx12, 42 BUFx4 for branch
delays and RAM chains) and 11 clock gates, and no dummy load.

Worst path of each group
------------------------

``make report-path-groups`` on R10's final database
(``runs/excerpts/r10_path_groups.rpt``) gives the worst setup slack at SS
by group: dequantizer +11.3 ps (``u_dequant/minus_two[9]`` to
``out_coef[152]``, 14 cells), row transform +21.8, staging write +28.4,
staging read +31.5, predictor +33.3, column transform +45.4, segment buffer
write +71.0 ps. Release 1.0's worst path, the segment buffer's write
address (R8: +10.7 ps after the ECO stage's swaps, -15.3 ps before), is no
longer near critical.

R11: the first two changes, to global route
-------------------------------------------

R11 took R10's synthesis and placement (same inputs) through the tree step
and global route with two changes (commits ``97e5d74`` and ``30601cb``):
the branch balance keeps each branch's measured step, and the tree step's
hold repair runs after setup with the RVT delay cells HB1 to HB4 freed.
Lane 1's branch then kept no delay buffer (437.8 ps against 478.7 in R10),
and the hold repair inserted 664 buffers (R10: 1,451). At global route:
setup +15.5 ps, 44 more hold buffers, 708 hold cells in all, SLVT 9.5%,
register skew 56.0 ps at SS on the estimate (R10: 67.5 ps), with the
ungated branch's registers spread from 439.4 to 495.4 ps. Its detailed
route was stopped: the first attempt ran out of memory beside R10's
sign-off, and R10's sign-off then showed the clock-slew failure, which
R11's tree would share, since its sink balance was R10's, so the leaf split
went into run R12 instead.
