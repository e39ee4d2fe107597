R3: timing ECO on the routed R2, full sign-off
==============================================

R3 is the routed database of run R2 (RTL of commit ``8583d40``), repaired by
the ECO stage of the flow (``flow/scripts/eco.tcl`` of commit ``556c546``)
and finished again: the
stock fill, final report and GDS steps ran in the flow variant ``eco``. The
full sign-off then ran on it with every check, in both modes, at SS, TT and
FF, and recorded its figures in ``runs/signoff.csv``::

   make eco-stage final-stage FLOW_WORK=build/flow-r2 THREADS=8
   signoff run signoff/royan_crf.toml -D flow=build/flow-r2 -D variant=eco --record -j 8

Verdict: **SIGNOFF FAIL, 27 checks pass, electrical fails** (slew over its
limit on 4 pins of one net at SS, in both modes). The two rows of
``signoff/pending`` are those two items.

The ECO stage
-------------

Three forms of the ECO were run on the routed R2; the third is the flow's.

1. Repair with the resizer (buffers, sizing, pin swaps) with the global
   router loaded in incremental mode. The setup repair reached -5.3 ps from
   -34.9 ps, then stopped with GRT-0703 (no route segment at a pin's new
   position): with routes loaded, the resizer builds buffer trees from the
   routes read back from the database, and those miss moved pins.
2. The same repair with the global router unloaded: setup +10.1 ps, hold
   +10.0 ps, 217 cells added or resized, 485 nets to reroute, plus the 293
   nets of the pins narrowed below. The global router rerouted the 778 nets
   incrementally without error, but the detailed router's first pass visits
   the whole die and held 35 GB at a fifth of it (20.7 GB at a tenth,
   against 13 GB at the same point of R2's full routing), so it was
   stopped before the machine's 48 GB ran out. A repeat with two allocator
   arenas held the same memory at a tenth and took two and a half times as long over pin access; it
   was stopped too.
3. Swaps to the SLVT twin of a cell's master only (same outline, same pin
   shapes, checked cell by cell), so that no wire changes: every cell on a
   path under 10 ps of setup slack at the slow corner, in passes until none
   is left, registers, clock gates, clock and hold buffers and RAMs kept; a
   swap that leaves a fast-corner path under 1 ps of hold is undone; the
   driver of each pin over its slew limit swapped too.

Form 3 swapped 509 cells for setup in four passes (155, 9, 1 and 1
endpoints under the margin) and one driver for slew; no swap had to be
undone for hold. The stream and south pins, drawn 0.048 um across in R2,
were narrowed to 0.024 um (295 pin shapes). The swap list is
``5_4_eco_swaps.txt`` in the variant's results; most swaps are AO21x1 (62),
BUFx6f (52), BUFx3 (49), OA211x2 (41) and BUFx2 (41).

Before and after
----------------

Figures of the sign-off command, full runs on R2 and R3:

.. list-table::
   :header-rows: 1

   * - item
     - R2
     - R3
   * - setup, func, SS
     - -34.9 ps, 76 of 17,931 endpoints, -0.917 ns
     - +10.1 ps
   * - setup, func, TT / FF
     - +132.0 / +193.2 ps
     - +149.3 / +196.5 ps
   * - hold, both modes, SS / TT / FF
     - +19.0 / +7.9 / +2.2 ps
     - +19.0 / +7.9 / +2.2 ps
   * - setup, shift, SS
     - +4.74 ns
     - +4.74 ns
   * - slew, SS (both modes)
     - 4 pins over, worst 0.3386 ns (limit 0.32)
     - 4 pins over, worst 0.3386 ns (open)
   * - slew, FF (both modes)
     - 5 pins over, worst 0.3223 ns
     - 0 pins over, worst 0.3194 ns
   * - DRC deck
     - 186 markers of M4.W.3 on the stream pins
     - 0 (87 of 435 windows)
   * - LVS (traced, no device extraction)
     - 0 shorts, 0 opens of 125,196 nets
     - 0 shorts, 0 opens of 125,196 nets
   * - routing
     - 0 violations, 0 opens
     - 0 violations, 0 opens
   * - IR drop, VDD / VSS
     - 1.917% / 1.493%
     - 1.917% / 1.493% (13.4 mV / 10.5 mV)
   * - power, TT, workload run
     - 61.61 mW
     - 61.64 mW (leakage 1.389 mW, from 1.384)
   * - verdict
     - FAIL: drc, slack, electrical
     - FAIL: electrical

The excerpts are ``runs/excerpts/r3_summary.txt`` (every check's verdict
and the quoted items) and ``runs/excerpts/r3_paths_func.rpt`` and
``r3_paths_shift.rpt`` (the worst setup and hold path of each corner), all
written by ``scripts/report_excerpts.py`` from the run's reports.

The worst setup path at SS now runs from a staging RAM's read data to the
dequantizer's output register (+10.1 ps). The worst hold path at FF is
unchanged, from the row transform's ``out_info`` to the column transform's
(+2.2 ps). The sign-off DRC deck runs on 87 sampled windows of 435. A second
draw (``signoff run --only drc --seed 2 -D flow=build/flow-r2 -D
variant=eco``) passed too, with 0 markers on its 87 windows; the two draws
together do not cover the die.

Open item: slew at SS
---------------------

The four pins are the loads of one net in lane 0 (``lane[0].u_lane/_3349_``:
three placement buffers and a gate input), driven by a NAND2x1 that is
already SLVT, over long wires. A swap cannot help it: the fix is a larger
driver or a buffer, which needs new placement and detailed routing, and the
detailed routing of a few nets costs a whole-die pass on this database
(form 2 above). The driver swap of the ECO cleared the five pins that were
over at FF.

A second attempt at the slew: R4
--------------------------------

A slew step after the swaps (commit ``e7355f3``, ``eco_slew.tcl``, taken out
of the flow again in the commit after it) ran on R3 in the flow variant
``eco-slew``: the resizer, with the global router unloaded, put 2 buffers on
the lane 0 net, only those 2 cells were legalised (0.4 um at most), and the 3
nets whose pins changed were marked for the incremental global router by
disconnecting and reconnecting one pin. The detailed router's first passes
swept the whole die again (49 minutes on 8 threads, 38.9 GB at its peak),
found 105 spacing violations on M1 and M2 that R2's routing had not
reported, and ended with none after four passes. The stock finishing steps
then ran, and the sign-off run on R4 gave, before it was stopped:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 637 s
           fail opens: 3 of 125198 nets open: clk (port clk on M5 at 178.764 0.200 um does not reach clkbuf_0_clk/A), lane[0].u_lane/net26975 (lane[0].u_lane/place12431/A on M1 at 71.802 19.242 um does not reach lane[0].u_lane/_7658_/B), lane[0].u_lane/net26976 (lane[0].u_lane/load_slew26977/Y on M1 at 38.053 77.526 um does not reach lane[0].u_lane/place12434/A)
   FAIL  electrical   13 of 15 items passed, 697 s
           pass slew/func/SS: 0 pins over; worst lane[2].u_lane/payload[43]$_DFF_P_/SE 0.3122 ns (at most 0.32)
           fail pending/slew/func/SS: nothing fails under the pending row royan_crf:electrical:slew/func/SS: remove the row
   FAIL  parasitics   0 of 3 items passed, 700 s
           fail SS: 3 of 125173 loaded nets have no or partial parasitics (unrouted or open?): clk, lane\[0\].u_lane/net26975, lane\[0\].u_lane/net26976
   PASS  slack        36 of 36 items passed, 703 s
           pass setup/func/SS: 0.00736 ns (at least 0), ...

The buffers cleared the slew (0 pins over at every corner), but the router
left both new nets open, and the net from the ``clk`` port to the root
buffer too, which it was never asked to touch, while reporting no
violation. The clock arrivals of the own report fell by 60 ps at SS with the
root net's wire missing, which shows the same open. In the final DEF of
R4 the ``clk`` route has lost its last stretch to the port: the M4 run
from x = 167.148 um and the M5 and M6 steps down onto the port pin at
x = 178.764 um, which R3 still has, are gone, with nothing in their place.
The port pin is one of those narrowed by the ECO, so the router's new look
at its access is the likely trigger; why it dropped the stretch and the two
new nets without a violation was not found in this session, so the step is
out of the flow and R3 stays the sign-off candidate. Its sign-off run was stopped after these checks, and
its figures were not recorded.

Own checks on R3
----------------

- ``make check-vt-mix``: SLVT 23.3% of 124,937 cells (fill, decap and taps
  aside), limit 25%; 22.9% before the swaps.
- ``make report-clock-tree``: at SS, late insertion 340.3 ps minimum,
  375.9 ps mean, 439.9 ps maximum, skew 99.6 ps over 8,556 registers and 8
  RAMs (94.4 ps over the registers alone); at FF, 201.9 / 221.7 / 281.2 ps,
  skew 79.2 ps.
- ``make report-lane-loops``: lane loop slack at SS 225.7 ps (lane 0),
  252.7, 247.4 and 275.6 ps, with 48.5 to 106.4 ps of wire delay read from
  the final SPEF. The R2 figures (370.8 to 393.3 ps with no wire delay) came
  from a timer without parasitics; the report now fails in that case, as it
  did when run on R2 with the former loading script.
- ``make scan-sim`` on the final netlist: 8,556 flops in 8 chains of 1,069 to
  1,070, every chain shifts its pattern to its ``scan_out``: SCAN SIM PASS.

Hand-off views
--------------

The timing views and the abstract LEF of ``make handoff`` were written from
R3 by the target's own commands (``do-generate_abstract`` of the variant
``eco``, one session for ``CORNERS=slow`` and one for ``CORNERS=fast``); the
target itself, which rebuilds to GDS first, was not run. The fast view has
its own delays: the rise from ``clk`` to ``m_axis_tvalid`` is 570 to 802 ps
over the load table in the slow view and 335 to 441 ps in the fast one.

What the next runs should attack
--------------------------------

- The slew at SS: a slew margin in the flow's repairs (the misses are 4 to
  6% over, on nets that global-route estimates put under the limit), so
  that the next full run leaves no slew to mend after routing; or a buffer
  ECO once the opens of R4 are understood (the router's handling of the
  ``clk`` port net and of nets marked by a reconnected pin).
- Hold repair added 10,189 buffers in R2, because gated and ungated branches
  of the tree are 80 to 250 ps apart and the RAM inputs need 50 ps of hold.
- A rebuild from this commit draws the pins 0.024 um across from the
  floorplan on; R2 and R3 drew them at 0.048 um and R3 narrowed them in the
  ECO stage, so a rebuild will not repeat R2's routing to the wire.
