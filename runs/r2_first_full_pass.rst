R2: first full pass to GDS and sign-off
=======================================

The RTL of commit ``8583d40`` (output queue reset) was synthesized (114,429
cells, 13,970 um2 of cells, 53.44% of the committed core with the RAMs) and
taken through every stage with the hooks of commit ``ec7ecfc``: RAM clocks
on their own buffers from the register tree, ``scan_en`` setup left to mode
shift in the flow. Each stage started from the database of the one before.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - cells added
   * - detailed placement, ideal clock
     - -92.3 ps
     - -14.9 ns
     -
     -
   * - clock tree, after setup repair
     - +0.03 ps
     - 0
     -
     - 48 buffers, 538 resized
   * - clock tree, after hold repair and legalisation
     - -14.4 ps
     - -0.058 ns
     - -13.8 ps
     - 9,710 hold buffers
   * - global route, after repair
     - -24.5 ps
     - -0.132 ns
     - +3.5 ps
     - 51 buffers, 479 hold buffers

Global routing had no overflow (M2 44%, M3 28%, M4 29%, M5 7%, M6 12%,
M7 0.4% of capacity used). Detailed routing took 2 h 45 min on 8 threads
(peak 36.7 GB) and ended with no violation:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - violations after it
     - 33,583
     - 5,726
     - 4,542
     - 169
     - 5
     - 0

Most of the first iteration's violations were end-of-line keep-outs on M2
(13,059). The routed wire is 640 mm with 1.25 million vias, 1,756 um of it
on M7.

Logic checks
------------

Detailed routing and fill do not change the netlist, so the logic checks of
the sign-off command ran on the globally routed database while detailed
routing went on (``signoff run --only
lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings
-D final=5_1_grt``):

.. code-block:: text

   PASS  size         2 of 2 items passed, 106 s
   PASS  structure    6 of 6 items passed, 127 s
   PASS  crossings    2 of 2 items passed, 291 s
   PASS  equiv        6 of 6 items passed, 304 s
           note: compared only with scan_en = 0
   PASS  gatesim      20 of 20 items passed, 663 s
   PASS  rtl          7 of 7 items passed, 991 s
           note: not a full proof: 10 of 27137 compare points rest on 20000 random cycles (u_cfl.mean[0], u_cfl.mean[1], u_cfl.mean[2] and 7 more)
   PASS  mutants      2 of 2 items passed, 1004 s
   SIGNOFF PARTIAL royan_crf (not signed off): 11 passed

Lock, design, bench and coverage passed in the same run (17 minutes on
three threads). The ten predictor ``mean`` bits that the proof leaves to
random cycles are the register whose load condition also survives as a
mutant (see the verification notes).

Routed timing
-------------

The sign-off command's layout and timing checks then ran on the routed
database (``signoff run --only
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,placement,macros,grid
-D flow=build/flow-r2``), with parasitics extracted afresh:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - hold WNS
   * - func
     - SS
     - -34.9 ps (76 of 17,931 endpoints, -0.917 ns in all)
     - +19.0 ps
   * - func
     - TT
     - +132.0 ps
     - +7.9 ps
   * - func
     - FF
     - +193.2 ps
     - +2.2 ps
   * - shift
     - SS, TT, FF
     - +4,741 ps or more
     - +2.2 ps or more

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 736 s
           fail setup/func/SS: -0.034938 ns (at least 0), u_raster/write_step[0]$_SDFF_PP0_/QN to u_raster/g_ram[1].u_ram/u_ram/wd_in[29]; 76 of 17931 endpoints miss, by 0.9173 ns in all
   FAIL  electrical   9 of 13 items passed, 730 s
           fail slew/func/SS: 4 pins over; worst lane[0].u_lane/place12431/A 0.3386 ns (at most 0.32), lane[0].u_lane/_7658_/B 0.3378 ns (at most 0.32)
           fail slew/func/FF: 5 pins over; worst u_output/_4030_/A2 0.3223 ns (at most 0.32), u_output/_4044_/A2 0.3221 ns (at most 0.32)
   PASS  placement, grid, macros, parasitics, corners
   PASS  clocks       10 of 10 items passed, 1229 s
   PASS  sdc          20 of 20 items passed, 1230 s
   PASS  constrained  19 of 19 items passed, 1229 s
   PASS  exceptions   3 of 3 items passed, 1229 s
   figures: die_area_um2=42634 core_area_um2=39850 cell_area_um2=15571 period_ns=0.943 setup_slack_ns=-0.034938 hold_slack_ns=0.002182 timed_endpoints=36166 exceptions=2 excepted_endpoints=0

The worst setup path (``runs/excerpts/r2_setup_func_ss.rpt``) runs from the
raster's write-step register to a segment-buffer RAM's write data. Its RAM is
clocked by ``ram_clkbuf_1`` at 1.310 ns against a launch clock that left the
port at 0.055 ns, so the RAM clock is not late here; the path itself is long.
Hold is met at every corner in both modes. Slew misses four pins at SS (by up
to 19 ps, behind a placement buffer in lane 0) and five at FF (by up to
2 ps, in the output stage), in both modes.

Own checks on the routed database:

- ``make check-vt-mix``: SLVT 22.9% of 124,937 cells (fill, decap and taps
  aside), limit 25%.
- ``make report-lane-loops`` (``runs/excerpts/r2_lane_loops.rpt``): lane
  loop slack 370.8 to 393.3 ps at SS, 7 to 11 cells, with 0.0 ps of wire
  delay in every lane. These figures are void: the timer had no wire
  parasitics (see below).
- ``make scan-sim`` passed on the netlist after global routing; it has not
  been run on the final netlist.

Full sign-off run
-----------------

The whole sign-off then ran on the routed database with every check, both
modes and all three corners, and recorded its figures in
``runs/signoff.csv`` (``signoff run signoff/royan_crf.toml -D
flow=build/flow-r2 --record -j 8``, 39 minutes):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 699 s
           pass shorts: 0 shorts
           pass opens: 0 of 125196 nets open
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  power        3 of 3 items passed, 1266 s
           pass total: 61.61 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed, 1858 s
           pass drop/VSS: 1.4934 % (at most 3), 10.5 mV at u_raster/g_ram[5].u_ram/u_ram (276.544, 24.456)
           pass drop/VDD: 1.9171 % (at most 3), 13.4 mV at u_raster/g_ram[2].u_ram/u_ram (276.544, 123.888)
   PASS  routing      5 of 5 items passed, 2110 s
   PASS  mutants      2 of 2 items passed, 2296 s
   FAIL  drc          3 of 4 items passed, 2343 s
           fail rule/M4.W.3: 186 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (0.00, 55.98) in royan_crf, (0.00, 56.94) in royan_crf, (0.40, 56.94) in royan_crf and 183 more; stock blocks have none
           note: the deck ran on 87 of the die's 435 windows; --seed draws others
           note: 29978 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  goals        4 of 4 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL royan_crf (not signed off): 25 passed; failed: drc, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack and electrical failed as in the timing run above. The power split is
38.3 mW internal, 9.0 mW switching and 1.4 mW leakage in the cells, 7.5 mW of
it in the clock, and 37.3 mW in the RAMs (the specification's figures), at
TT on the workload run. The IR figures are static, fed at the crossings of
the block's M7 straps with the chip's M8 straps.

The DRC markers all lie on the stream pins of the west and east edges: each
pin was drawn 0.048 um across on M4, twice the layer's minimum width, which
the kit forbids (M4.W.3). The south pins on M5 had the same width; no
window of this run covered them (M5.W.3 is the same rule on M5). The
floorplan script now draws pins one minimum width across, and the ECO stage
narrows the pins of a database drawn before that change.

Not run on this database
------------------------

``make scan-sim`` on the final netlist and ``make report-clock-tree`` on
the routed database were not run on R2; they run on the database of the
ECO stage instead (run R3).

The lane loop report above read the extracted wires without loading them
into the timer (the extraction was not written and read back as SPEF), so
its cells were timed with no wire at all. The report now loads the
extraction, and fails when the loop paths carry no wire delay.

What the next runs should attack
--------------------------------

- Setup at SS, -34.9 ps on 76 endpoints, and the slew misses: an ECO on the
  routed database.
- Hold repair added 10,189 buffers in all, because gated and ungated branches
  of the tree are 80 to 250 ps apart and the RAM inputs need 50 ps of hold.
  Balancing the gate subtrees against the register tree, or chains that stay
  within one branch, should cut most of them.
- Detailed routing took 2 h 45 min, most of it in the first two iterations.
