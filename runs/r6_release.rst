R6: release rebuild from a clean checkout, full sign-off
========================================================

R6 is the release run. A fresh clone of commit ``1b26aff``, with no build
folder, was built from synthesis to GDS and signed off by the README's one
command::

   make signoff THREADS=12 SIGNOFF_ARGS=--record

The flow ran at the 8 threads of its configuration (``NUM_CORES``); the
sign-off command at 12. The flow's hooks are those of run R5 (commits
``ae94fef`` to ``bc0303f``); later commits changed no input of a stage.

Repeatability
-------------

The synthesized netlist of R6 equals, byte for byte, that of the CI run of
the same commit (``1_2_yosys.v``, MD5 ``d8cb9ca8``), and R5's, which was
already R2's. The tree step and global route printed the same lines as
R5's: the same register moved, the same eight RAM lines, 795 hold buffers
reported in the tree step and 279 at global route, global-route wire length
833,310 um with no overflow, 19 buffers on 11 nets for slew and load. R5's
record therefore holds for R6 up to global route, and this record starts
there.

Stage times at 8 threads: synthesis 5 min, floorplan 2, global placement
14, placement repair and legalization 8, tree step 14, global route 22,
detailed route 81 (0 violations after 64 iterations at most), ECO stage 3,
finishing steps 5; about 2 h 40 min from an empty folder to GDS. The own
checks and the sign-off command took about 55 minutes more.

ECO stage
---------

The routed base database missed setup by 23.5 ps (352.5 ps total over 98
endpoints) with both corners loaded and the extracted wires. The stage
swapped 578 cells to SLVT in seven setup passes and the drivers of 2 nets
for slew, and undid no swap for hold; no pin shape needed narrowing, since
the pins are drawn 0.024 um across from the floorplan on. The flow's own
timing then read +1.6 ps of setup (4 endpoints stay under the 10 ps margin
with no cell left to swap) and +0.8 ps of hold::

   ECO before:  worst slack max -23.5, tns max -352.5, worst slack min 0.8
   ECO setup pass 1: 98 endpoints under 10 ps, 514 cells to SLVT
   ...
   ECO setup pass 8: 4 endpoints under 10 ps, 0 cells to SLVT
   ECO slew: 2 drivers to SLVT
   ECO: 580 cells swapped to SLVT in all
   ECO after:   worst slack max 1.6, tns max 0.0, worst slack min 0.8

The same log lists 20 pins of one net of the output unit still over the
slew limit (up to 333.7 ps against 320 ps); their driver was already an
SLVT ``BUFx10``.

Verdict
-------

**SIGNOFF FAIL**: 24 checks pass; routing, drc, lvs and electrical fail.
The own checks pass except the SLVT share (``make check-vt-mix``: 25.1% of
116,437 cells, over the specification's 25%). The run recorded its figures
into the clone's ``runs/signoff.csv`` (``--record``); that file is
committed. Excerpts: ``runs/excerpts/r6_summary.txt`` and
``r6_paths_func.rpt``, ``r6_paths_shift.rpt``.

.. list-table::
   :header-rows: 1

   * - check
     - R6
   * - setup, func (SS / TT / FF)
     - +1.6 / +136.6 / +182.4 ps
   * - hold, func (SS / TT / FF)
     - +11.4 / +5.7 / +0.8 ps
   * - setup, shift (SS)
     - +4.69 ns
   * - slew, both modes
     - SS 315.2 ps and TT 318.0 ps, under 320; FF: 20 pins over, up to
       333.7 ps (fail)
   * - routing rules (sign-off's own check of the routed database)
     - 42,106 findings, 27,978 of them minimum area on M2 (fail)
   * - deck, 87 of 435 windows
     - 36,953 markers in judged rules, 33,770 of them V1.M2.EN.2 (fail)
   * - GDS against the database
     - 13 wires on M2 missing from the GDS (fail, in drc and lvs)
   * - LVS trace
     - 0 shorts, 0 opens
   * - IR drop (VDD / VSS)
     - 1.921% / 1.494%
   * - power, workload at TT
     - 61.62 mW, 37.32 mW of it in the RAMs
   * - clocks: clock-pin slew at TT, port skew at SS
     - 46.4 ps (at most 60), 21.7 ps (at most 47.2)
   * - placed cells, cell area, wire length
     - 116,437; 14,964 um2; 647,049 um
   * - mutants, coverage
     - 28 of 30 and 18 of 20; 100% lines, 99.6% branches

Release bars and hand-off views
-------------------------------

On the same database, in the same clean checkout::

   signoff run signoff/royan_crf.toml -D flow=build/flow -D variant=eco --release -j 4 -v --out build/signoff/release
   make handoff HANDOFF_RUN=R6

The release run ends in **SIGNOFF FAIL**, 25 checks passing and routing,
drc, lvs and electrical failing as above; its record check passes against
the figures that ``make signoff`` recorded. ``make handoff`` reused every
flow stage, wrote the GDS, LEF, both netlists, three SPEF, six SDCs and
three timing models in 40 minutes, and its check passes on all 54 rows
(integration notes, check of the views). Those views come from a database
that is not signed off.

Cause of the routing, drc and lvs failures
------------------------------------------

The router ended with no violation, and its database held 204,738 patches
(the small rectangles that meet minimum area and via enclosure; counted as
``RECT`` in a DEF written from ``base/5_route.odb``). The ECO stage of this
commit extracted the wires inside its own session and then wrote that
database on; ``extract_parasitics`` removes the patches from the database
it runs on, and the ECO's ``5_route.odb`` held 326 ``RECT`` lines, those of
pins only. Every later view lost them: the sign-off's routing check found
the minimum-area and spacing faults where patches had stood, the deck found
V1 cuts without their M2 end caps, and KLayout joined 14 short M2 segments
that no patch held apart (its "Joining path" warnings in the GDS merge log),
which are the 13 wires missing from the GDS. R3's ECO had read an
extraction written before its session, and its sign-off passed all three
checks.

Fix, commit ``0363d3e``: the ECO stage extracts in a session of its own
that writes no database (``flow/scripts/eco_extract.tcl``), and the ECO
session only reads the SPEF. Rerun on R6's routed base database, the ECO
stage kept all 204,738 patches. The rebuild R7 carries the fix.

Cause of the slew failure
-------------------------

The 20 pins are inputs of ``AND5x1`` cells on one net of the output unit
(``u_output/net13313``, driven by an SLVT ``BUFx10``, 102 sinks in a box of
15.6 by 25.1 um). At FF the extracted slew is 333.7 ps, at SS 315.2 ps. The
placement estimate gave 159.9 ps at the same pin, half the extracted
figure, so the 15% repair margin never came into play: no estimate-based
margin covers an error of that size. A second net of 65 sinks in the
staging unit reached 325.5 ps before the ECO stage and passed once its
driver was swapped to SLVT. Fix, commit ``bb42360`` (not yet run through a
whole flow): nets of over 48 sinks are split in the flow's repairs
(``set_max_fanout 48`` in the flow's branch of the func constraints).

This is the third attempt at the slew class: driver swaps (R3), buffers
with a reroute of three nets (R4, left nets open) and repair margins (R6).

SLVT share
----------

Synthesis and the repairs before the ECO stage left 24.6% of the cells
SLVT, and the ECO's 580 swaps took the share to 25.13%. Fix, commit
``bb42360``: the ECO stage returns the SLVT cells with the most setup slack
(over 60 ps) to their LVT twin until the share is 24%. On R6's routed base
database this returned 1,320 cells, left the worst setup path as it was
(+1.6 ps in the flow's own timing) and put the share at 24.00%.

Findings of the closure review, before and after
------------------------------------------------

Clock tree (finding 1), at SS on the extracted wires (``make
report-clock-tree``), with R3 the routed database before:

.. list-table::
   :header-rows: 1

   * - item
     - R3
     - R6
   * - register late arrival, min to max (ps)
     - 340.3 to 439.9 (sinks with RAMs)
     - 328.8 to 424.7
   * - register skew (ps)
     - 94.4
     - 95.9
   * - register skew at FF (ps)
     - 
     - 71.1
   * - hold buffers reported by the repairs (tree step + global route)
     - 9,710 + 479 = 10,189 (R2)
     - 795 + 279 = 1,074
   * - cells named ``hold`` in the final netlist
     - 4,536 (R2)
     - 1,918
   * - placed cells
     - 124,937
     - 116,437

Hold repair shrank to a tenth of R2's by the repairs' own counts and to
42% by the cells left in the netlist; the two counts differ because a
repair step reports one insertion where it places a chain. Register skew
did not improve on the routed database: the 40 ps aimed at is missed.
Under each clock gate the registers spread by 10.9 to 43.6 ps; the ungated
group (1,627 sinks, the eight RAMs among them) holds the latest register
at 424.7 ps, where the RAM buffers hang wire high in the ungated tree (R5
record). Three attempts are
recorded: tree builder settings (R5, in the flow), no RAM buffers and RAM
buffers beside their tree driver (both trials on R5's placement, not
routed).

RAM clock arrival (finding 2), at SS (``make report-ram-slacks``): the
staging RAMs, whose read side R3 held to 10.1 and 10.5 ps, are clocked at
297.2 and 254.0 ps against a register mean of 372.2 ps and read with 29.4
and 89.6 ps of setup slack; their write setup is 37.2 and 29.3 ps. The
segment-buffer RAMs read with 300.8 to 430.4 ps and write with 1.6 to
27.1 ps; write hold at FF is 19.4 to 47.4 ps for all eight.

Clock nets (finding 3): ``make report-cell-census`` finds 1,832 cells on
the 1,020 clock nets, all of the tree step (``clkbuf``, ``clkload``,
``delaybuf``, ``ram_clkbuf``) or the 11 clock gates; none of the repairs'
cells (``wire``, ``place``, ``rebuffer``, ``hold``) sits on a clock net.

Slew (finding 4): see above; the ECO stage does not reroute, so R4's
reroute was not taken up.

Setup margin (finding 5): before the ECO stage the routed database missed
setup by 23.5 ps; the stage's 580 swaps closed it to +1.6 ps at SS. The
worst path of each group at SS (``make report-path-groups``; R3 from the
same report on R3's database):

.. list-table::
   :header-rows: 1

   * - group
     - R3 setup (ps)
     - R6 setup (ps)
   * - staging read
     - 10.1
     - 29.4
   * - staging write
     - 14.8 (lane 0)
     - 29.3
   * - predictor
     - 10.6
     - 14.1
   * - segment buffer write
     - 11.2
     - 1.6
   * - row transform
     - 20.6
     - 25.3
   * - column transform
     - 36.5
     - 25.2
   * - dequantizer
     - 73.1
     - 15.1
   * - input ports
     - 44.3
     - 40.3
   * - output ports
     - 259.8
     - 295.9
   * - lane loops (worst of four)
     - 225.7
     - 220.3

Hold at SS is 13.5 ps or more in every group. The margin did not grow.
The worst path now ends at a segment-buffer RAM: the tree step set RAM 5
to arrive with the registers on the placement estimate (430.1 ps against a
register mean of 421.8 ps), and on the extracted wires it arrives 58 ps
before their mean (314.2 against 372.2 ps), which the write side pays for.
The tree step judges the RAM clocks on the estimate, and the estimate's
error on the RAM buffers' long wires is not yet allowed for.

R6b: the corrected ECO stage on R6's routed database
----------------------------------------------------

R6b takes R6's routed base database (``base/5_route.odb``, 0 router
violations) through the ECO stage of commit ``0363d3e``, with its own
extraction session and the SLVT recovery, and through the stock finishing
steps, in a work folder of its own::

   make eco-stage final-stage FLOW_WORK=build/eco-test
   signoff run signoff/royan_crf.toml -D flow=build/eco-test -D variant=eco -j 6 -v --out build/signoff/r6b

It is an ECO on a routed database, not a rebuild, and its folder reuses
R6's files up to detailed routing. The ECO log gives the same 580 SLVT
swaps as R6, then::

   ECO SLVT share before recovery: 29264 of 116437 cells, 25.13%, 1320 over the 24.0% target
   ECO SLVT recovery: 19847 SLVT cells with over 60 ps of setup slack
   ECO SLVT recovery setup pass 1: 4 endpoints under 10 ps, 0 cells back to SLVT
   ECO SLVT recovery slew: 0 drivers back to SLVT
   ECO SLVT recovery: 1320 cells to LVT; share 27944 of 116437 cells, 24.00%

The stage's database kept all 204,738 patches, and the GDS merge printed no
"Joining path" warning. Verdict: **SIGNOFF FAIL, 28 checks pass, electrical
fails** with the same 20 slew pins at FF as R6. Routing (0 violations, 0
opens, 0 shorts), DRC (0 markers in judged rules on 87 of 435 windows, 0
wires missing from the GDS) and LVS (0 shorts, 0 opens) pass, and the
record check passes against R6's figures. Setup and hold are R6's to the
femtosecond (+1.596 ps at SS, +0.827 ps at FF): the 1,320 recovered cells
are off the worst paths, and the patches do not change the timing. ``make
check-vt-mix`` on R6b: 24.0% of 116,437 cells, PASS. Excerpt:
``runs/excerpts/r6b_summary.txt``.
