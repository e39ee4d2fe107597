Integration notes
=================

Royan-CRF is delivered as one hard block on ASAP7. Both decoder cores of the
SoC instantiate the same block, from the same views. These notes give what
the chip integration must provide and what it can rely on.

Release 1.1's candidate (run R14, commit ``be5fa28``) is not released, and
the figures below are still release 1.0's. On R14's database ``make
handoff-views`` ran in full and ``make handoff-check`` failed 13 of its 54
rows: the timing models' worst port slacks lie 10.3 to 13.0 ps from the
routed block's, against a tolerance of 10 ps (run record R14, "Hand-off
views"). R14's own figures: latency 57 cycles on every segment; mean
register clock arrival 396.5 ps at SS, 290.2 ps at TT and 231.5 ps at FF
(sign-off); register late arrival 408.0 to 447.1 ps at SS and 235.9 to
273.9 ps at FF, RAMs 319.4 to 387.3 ps at SS (``make report-clock-tree``);
58.67 mW at TT on the workload run, 37.31 mW of it in the RAMs; static
IR drop 1.899% (13.3 mV) on the worse rail, with the same feed points; 8 scan chains of 1,075 flops (chains 0 to 6) and 1,076
(chain 7) in ``make scan-sim``. Figures are from
run R8, the release run: the clean rebuild of commit ``02540fc`` by ``make
signoff``, which ends in SIGNOFF PASS, and its full sign-off (run record
"R8: release rebuild with the input hold margin"). ``make handoff
HANDOFF_RUN=R8`` ran in full in the same clean checkout after ``make
signoff``, reused every flow stage, and took 24 minutes beside the
sign-off's ``--release`` run.

Hand-off views
--------------

``make handoff`` takes the flow to the signed-off database (``make
flow-final``) and writes the views into ``build/handoff/``. ``make
handoff-views`` writes them from what the flow folder already holds, without
remaking any stage. Both end with ``make handoff-check``, which reads the
sign-off run of the same database (``build/signoff/royan_crf``, or
``HANDOFF_SIGNOFF``), so ``make signoff`` comes first.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``royan_crf.gds``
     - layout; the RAMs are empty cells in it
   * - ``royan_crf.lef``
     - abstract: outline, pins, M7 supply pins, obstructions on M1 to M7
   * - ``royan_crf.v``, ``royan_crf.pg.v``
     - signed-off netlist, without and with supply pins
   * - ``royan_crf.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - parasitics of the routed block
   * - ``royan_crf.func.SS.sdc`` and the other five of mode ``func`` and
       ``shift`` at SS, TT and FF
     - constraints with the port budgets as plain numbers
   * - ``royan_crf.SS.lib``, ``.TT.lib``, ``.FF.lib``
     - timing models of the block
   * - ``check.rpt``
     - the check of the views against the floorplan and sign-off

The kit has one set of extraction rules, so the three SPEF files hold the
same extraction. Corner differences in wire RC are not modelled. The SDCs
are plain SDC and source no file of the sign-off tool. Each timing model is written in an
OpenROAD session with its corner alone, because with several corners loaded
the fast model takes the slow clock-to-output. The models are written
without a driver on the ports, so that the driver's delay on ``clk`` is not
counted into every arc. Instead, each input is given the slew that the
sign-off's ``BUFx2`` driver gives it. On ``clk`` that is 108.6 ps rising and
81.4 ps falling at SS, 71.7 and 59.0 ps at TT, and 52.0 and 45.5 ps at FF.

The models have no OCV derate, and each clock-to-output arc is the late
one. A chip that times the block by its model must therefore apply its own
derates to the model's arcs and keep a margin at the block's ports. Timed
without derates, the model's setup and hold slacks at the ports were 9 to
44 ps better than the sign-off's, and its hold slack at ``m_axis_tvalid``
40 to 68 ps better (table below). The netlist and SPEF with the hand-off
SDCs give the sign-off's port slacks.

Outline and pins
----------------

The outline is 288.144 um (west to east) by 147.96 um, and the LEF's
origin is the lower left corner. Every signal pin is 0.024 um wide and
0.4 um deep, flush with its edge.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - span
     - pitch
   * - west
     - ``s_axis_*``
     - 132
     - M4
     - y = 42.540 to 105.420 um
     - 0.480 um
   * - east
     - ``m_axis_*``
     - 144
     - M4
     - y = 46.236 to 101.724 um
     - 0.384 to 0.432 um
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 19
     - M5
     - x = 5.388 to 213.708 um
     - 1.344 um or more
   * - north
     - none
     -
     -
     -
     -

The east pins sit in the channel between the two rows of segment-buffer
RAMs. The south pins keep 5 um from the RAMs on that edge and off the M5
straps. ``clk`` is at x = 178.764 um.

Signals use M1 to M7 only. The LEF obstructs M1 to M7 over the whole
outline, and leaves M8 and M9 free for the chip's power. ORFS's abstract
stops its obstructions 3.1 um short of the north edge, at the extent of the
block's shapes, so ``make handoff`` widens them to the outline.

Power
-----

The block's supply pins are its M7 straps, 0.544 um wide, which run the
height of the core (y = 3.231 to 144.729 um). VDD and VSS alternate every
9.6 um, so each rail has a strap every 19.2 um (14 VDD and 15 VSS straps).
The chip's M8 straps must cross them and connect at every crossing.

The sign-off's IR analysis feeds each rail where the chip's M8 straps are
assumed to cross the block: the straps of each rail 30 um apart,
VDD from y = 7.5 um and VSS from y = 22.5 um above the south edge, which
gives 70 VDD and 75 VSS feed points (``make ir-sources`` writes them from the floorplan). The drop
inside the block was then 1.916% on VDD (13.4 mV) and 1.495% on VSS
(10.5 mV) in run R8, with the RAMs counted at 1.5 mW for each 256x64 and
2.0 mW for each 64x256, accessed every cycle. The specification's 3% limit
is therefore met only with that feed or a denser one. A sparser M8 grid
moves the feed points apart and raises the block's drop.

The chip's own drop, from its bumps to the M8 straps over the block, adds to
the block's. In a hierarchy the 3% limit per rail is shared between the
levels: with the block's 1.92% on VDD, the chip's grid may lose at most
1.08% (7.6 mV) of the supply down to the crossing points, or the block's
share must be set lower and the block closed again.

Clock
-----

``clk`` enters at the south edge and drives one tree of ``BUFx12`` cells,
with a clock gate above each unit. The chip's tree must allow for the
block's insertion delay. The figures below are the rising edge's arrival at
the block's 8,556 registers and 8 RAMs, from the clock source, counted with
the sign-off's ``BUFx2`` driver on the ``clk`` pin (run R8, ``make
report-clock-tree``). The staging RAMs are clocked early on purpose (floorplan
notes, RAM clock arrival), so the earliest figures are theirs; the
registers alone have 76.1 ps of late skew at SS and 56.8 ps at FF.

.. list-table::
   :header-rows: 1

   * - corner
     - early, min / mean / max
     - late, min / mean / max
     - skew (late)
   * - SS
     - 278.6 / 325.5 / 366.0 ps
     - 314.3 / 375.7 / 421.2 ps
     - 106.8 ps
   * - FF
     - 160.2 / 192.4 / 224.0 ps
     - 180.5 / 221.1 / 258.5 ps
     - 78.0 ps

The timing models give the insertion from the ``clk`` pin, without the
driver and without derates, as ``min_clock_tree_path`` and
``max_clock_tree_path``: 259.0 to 398.3 ps at SS, 192.6 to 301.3 ps at TT
and 155.2 to 246.6 ps at FF (both edges). The sign-off's mean register
arrival, from which the port budgets count, was 350.6 ps at SS, 258.4 ps at
TT and 206.7 ps at FF.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers, not
from the ``clk`` pin. The budget outside the block is 424 ps on the west
stream and ``rst_n``, 377 ps on the east stream, and half the 10 ns shift
period on the scan ports in mode ``shift`` (:doc:`interface`, timing at the
ports). The hand-off SDCs state this with plain numbers. The sign-off
counts each budget from the register whose arrival is nearest the mean, and
the SDC adds that register's arrival to every input delay and subtracts it
from every output delay, its late arrival for ``-max`` and its early one for
``-min``:

.. list-table::
   :header-rows: 1

   * - corner
     - reference register arrival, early / late
     - west input, -max / -min
     - east output, -max / -min
   * - SS
     - 325.28 / 375.90 ps
     - 799.90 / 325.28 ps
     - 1.10 / -325.28 ps
   * - TT
     - 240.21 / 276.66 ps
     - 700.66 / 240.21 ps
     - 100.34 / -240.21 ps
   * - FF
     - 192.03 / 221.44 ps
     - 645.44 / 192.03 ps
     - 155.56 / -192.03 ps

Both modes use the same reference register at each corner. With the
budgets resolved this way, the hand-off SDCs give the sign-off's slack on
every port path to 0.01 ps (check table below). They serve to time the
block alone, or flat in the chip, at their corner. Timed by its model in
the chip, the block's ports get their timing from the chip's own clock tree
and registers.

The tightest port path at SS is ``m_axis_tready`` into the output
registers' enables (+60.0 ps setup slack at sign-off). ``m_axis_tvalid``
had +313.5 ps, and the west stream inputs +177.9 ps, which carry the delay
that the flow's hold margin on the inputs added (floorplan notes, input
hold margin in the flow). Input hold at sign-off is +84.5 ps on
``s_axis_tdata`` at SS and +23.1 ps at FF.

Reset
-----

``rst_n`` is synchronous and active low, and needs the clock running. If it
is first low in cycle t and first high again in cycle u, the block is in
reset from cycle t+2 to cycle u+1, and ``s_axis_tready`` and
``m_axis_tvalid`` are low in all those cycles. A beat transferred in cycle t
or t+1 is lost. A source may present a beat from cycle u on, the first cycle
in which ``rst_n`` is high, and must hold it until ``s_axis_tready`` takes
it once the block has left reset. The bench tests this access in its
``reset`` run. After reset the block uses W = 256, tag 0 and unity scales
until a configuration beat arrives.

Streams and latency
-------------------

- The first beat of a segment leaves exactly 57 cycles after the segment's
  terminating input beat was transferred, with a free lane and the output
  ready, for every segment. The DMA can schedule its writes against this
  figure. A segment whose drain met an output stall leaves later, with
  correct data.
- The west input takes a beat at most every third cycle, because it looks at
  every beat before it raises ``s_axis_tready``. This is about 42 bits per
  cycle, against about 15 bits per cycle of compressed data at four lanes.
  The fetch unit must hold a presented beat until it is taken, as
  AXI4-Stream requires.
- ``s_axis_tready`` may stay low for hundreds of cycles while an earlier
  segment drains or after an early ``s_axis_tlast``. Nothing is lost.
- The east output keeps every AXI4-Stream rule. It can stall for any time.
- A late or missing ``s_axis_tlast`` makes the block discard data beats up to
  the next ``s_axis_tlast``, so the fetch unit should always mark the last
  beat of a segment.

Test
----

Scan has 8 chains, from ``scan_in[i]`` to ``scan_out[i]``, shifted at
100 MHz in mode ``shift`` with ``scan_en`` high. ``scan_en`` is also the test
enable of every clock gate, and the chip must hold it low in mode ``func``,
where the sign-off times the block with ``scan_en`` = 0. Each scan flop
(``SDFH``) passes its inverted output to the next, so a chain inverts when
its length is odd. The RAMs are not in the chains.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - ``scan_out`` against ``scan_in``
   * - 0, 2, 4, 6
     - 1,069
     - inverted
   * - 1, 3, 5, 7
     - 1,070
     - not inverted

The lengths and inversions are those that ``make scan-sim`` traced and
shifted on the R8 netlist.

RAMs
----

The eight RAMs are black boxes: ``fakeram7_64x256`` and ``fakeram_256x64``
of the platform, with LEF and Liberty only and an empty GDS cell. Their only
Liberty view is typical, used at every corner with a 10% derate instead of
5%. Every timing figure that passes through a RAM is therefore an estimate,
and so are the power and IR drop, which count 1.5 and 2.0 mW per RAM. The
block's final timing needs views of the real memories at every corner.

Check of the views
------------------

``make handoff-check`` holds each view against the floorplan and against
the sign-off run of the same database. A figure outside its tolerance fails
the target. ``make handoff-check-selftest``, run on R3's views, shows that it fails
on a fast model whose clock-to-output is 100 ps longer (by 105.8 ps), on the
abstract as ORFS writes it, whose obstructions stop short of the outline,
and on the slow corner's slacks held to the fast corner's sign-off.

The figures below are from run R8 (``build/handoff/check.rpt``). Each
timing model stands as one cell in a top with the same ports, timed with
the hand-off SDC of its corner and without derates, which the model does
not have. Its worst port slacks must lie within 10 ps of the routed
block's own, timed with the same SDC and without derates in the session
that writes the SDCs. The same session with derates gives the sign-off's
slack on every port path to 0.01 ps, and the sign-off's figure is shown for
comparison. At an output the model's hold slack is held to the block's
with the late arrival, because the model has only the late
clock-to-output.

.. list-table:: Worst port slack in ps, run R8: model / block without derates / sign-off
   :header-rows: 1

   * - path
     - SS
     - TT
     - FF
   * - ``clk`` to ``m_axis_tvalid``, setup
     - 335.3 / 342.1 / 313.5
     - 391.2 / 397.7 / 376.8
     - 425.3 / 431.5 / 415.1
   * - ``clk`` to ``m_axis_tvalid``, hold
     - 244.7 / 238.5 (late) / 176.8
     - 173.7 / 168.8 (late) / 123.4
     - 132.5 / 127.9 (late) / 92.7
   * - ``clk`` to ``m_axis_tdata``, setup
     - 383.8 / 390.6 / 364.4
     - 427.0 / 433.5 / 414.4
     - 451.6 / 457.9 / 442.9
   * - ``s_axis_tdata``, setup
     - 219.1 / 210.4 / 177.9
     - 320.6 / 312.9 / 289.8
     - 373.4 / 366.4 / 348.5
   * - ``s_axis_tdata``, hold
     - 105.7 / 112.0 / 84.5
     - 61.6 / 67.9 / 47.5
     - 32.7 / 38.9 / 23.1
   * - ``m_axis_tready``, setup
     - 104.2 / 95.5 / 60.0
     - 217.9 / 210.2 / 183.6
     - 277.7 / 270.7 / 248.7
   * - ``m_axis_tready``, hold
     - 86.1 / 92.6 / 77.6
     - 52.6 / 58.9 / 39.0
     - 31.6 / 37.9 / 22.0

Every model figure is within 8.7 ps of the block's without derates, so all
21 pass. The model is 6.2 to 6.8 ps pessimistic on output setup and input
hold, and 4.6 to 8.7 ps optimistic on output hold and input setup, at every
corner, as on R3 and R6. The cause of these differences has not been traced. The SS and FF
views that ORFS wrote from R3 before, from the flow's SDC with its port
drivers, fail all 14 rows of their corners by 13 to 35 ps, which is the
``clk`` driver counted into every arc.

The other rows of the check, all passing on R8 (54 rows in all):

- Hand-off SDCs: the port slacks of each of the six, timed on the routed
  block, equal the sign-off's of its mode and corner within 0.01 ps on
  1,014 to 1,019 port paths a corner (tolerance 0.05 ps).
- LEF against the database: the outline is 288.144 x 147.96 um in both.
  The 295 signal pins have the shape, layer and place of the database's,
  132 on the west edge on M4, 144 on the east edge on M4 and 19 on the south
  edge on M5, and none is off its planned edge. The 14 VDD and 15 VSS pin
  shapes are the M7 straps. M1 to M7, the layers that the database uses,
  are obstructed over the whole outline, and nothing is above M7.
- The GDS, the SS SPEF and the netlist without supply pins are the flow's
  final files, byte for byte. The netlist with supply pins is written from
  the same database, and equals the one that the sign-off exported.

Points to confirm
-----------------

- The inverse transform uses the integer DCT-II basis of the HEVC family
  (8-point 64, 89, 83, 75, 50, 36, 18 and 4-point 64, 83, 36), with rounding
  by 64 and a shift of 7 after the row pass and by 512 and a shift of 10 after
  the column pass. The cited reference (On Secondary Transforms for Scalable
  Video Coding, Section 3.2) gives the 7-bit rounding convention but not the
  basis. The encoder of the reference frames must use the same basis.
