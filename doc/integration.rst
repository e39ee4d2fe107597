Integration notes
=================

Royan-CRF is delivered as one hard block on ASAP7. Both decoder cores of the
SoC instantiate the same block, from the same views. These notes give what
the chip integration must provide and what it can rely on.

The figures below are release 1.1's, from run R18: the clean rebuild of
commit ``af487ab`` by ``make signoff``, which ends in SIGNOFF PASS, and its
full sign-off (run record "R18: release 1.1"). ``make handoff
HANDOFF_RUN=R18`` then ran in full in the same clean checkout: it reused
every flow stage by its digests, wrote the views again from R18's final
database and checked them against R18's sign-off (21 minutes at 2
threads). Its models, LEF, SDCs and check report equal, byte for byte,
those of the step-by-step targets that had written them beside the
sign-off.
Release 1.0's figures are in run record R8 and in this file at commit
``02540fc``.

Against release 1.0, the block keeps its function, ports, pin places,
outline, RAMs, clock, supply straps and port budgets. What changes for the
chip: the ``clk`` pin drives one clock input buffer instead of 200 um of
wire, so the port's load and slew are smaller; the clock insertion delay is
27.7 ps longer at SS (the sign-off's mean register arrival, 378.3 against
350.6 ps) and the register skew less than half (33.9 against 76.1 ps); the
scan chains are 1,075 and 1,076 flops long; and the timing models come within 7.4 ps
of the block at every port (release 1.0's within 8.7 ps).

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
sign-off's ``BUFx2`` driver gives it. On ``clk``, which drives one clock
input buffer, that is 24.8 ps rising and 20.2 ps falling at SS, 16.7 and
14.4 ps at TT, and 12.5 and 11.3 ps at FF (release 1.0: 108.6 and 81.4 ps
at SS, with 200 um of wire on the pin).

The models have no OCV derate, and each clock-to-output arc is the late
one. A chip that times the block by its model must therefore apply its own
derates to the model's arcs and keep a margin at the block's ports. Timed
without derates, the model's setup slacks at the ports and its hold slack
at ``s_axis_tdata`` were 15.1 to 38.7 ps better than the sign-off's, its
hold slack at ``m_axis_tvalid`` 31.1 to 55.5 ps better, and its hold slack
at ``m_axis_tready`` 10.3 ps worse at SS and 6.1 ps worse at TT (run R18,
table below). The netlist and SPEF with the hand-off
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

The block draws 58.69 mW at TT on the sign-off's workload run (run R18;
release 1.0, R8: 61.51 mW): 37.31 mW in the RAMs and 21.38 mW in the
standard cells, of which 5.74 mW in the clock network and 0.179 mW of
leakage. The RAMs' share is an estimate, from their Liberty views and the
specification's 1.5 mW for each 256x64 and 2.0 mW for each 64x256 accessed every
cycle; the activity comes from a run without cell delays, so glitch power
is left out. Over the run's 6,403.9 ns the block took 375.9 nJ.

The block's supply pins are its M7 straps, 0.544 um wide, which run the
height of the core (y = 3.231 to 144.729 um). VDD and VSS alternate every
9.6 um, so each rail has a strap every 19.2 um (14 VDD and 15 VSS straps).
The chip's M8 straps must cross them and connect at every crossing.

The sign-off's IR analysis feeds each rail where the chip's M8 straps are
assumed to cross the block: the straps of each rail 30 um apart,
VDD from y = 7.5 um and VSS from y = 22.5 um above the south edge, which
gives 70 VDD and 75 VSS feed points (``make ir-sources`` writes them from the floorplan). The drop
inside the block was then 1.899% on VDD (13.3 mV) and 1.494% on VSS
(10.5 mV) in run R18 (R8: 1.916% and 1.495%), with the RAMs counted at 1.5 mW for each 256x64 and
2.0 mW for each 64x256, accessed every cycle. The specification's 3% limit
is therefore met only with that feed or a denser one. A sparser M8 grid
moves the feed points apart and raises the block's drop.

The chip's own drop, from its bumps to the M8 straps over the block, adds to
the block's. In a hierarchy the 3% limit per rail is shared between the
levels: with the block's 1.90% on VDD, the chip's grid may lose at most
1.10% (7.7 mV) of the supply down to the crossing points, or the block's
share must be set lower and the block closed again.

Clock
-----

``clk`` enters at the south edge and drives one clock input buffer
(``BUFx12``) in the first row above its pin. That buffer drives the
register tree (``BUFx12`` root and trunk, LVT ``BUFx6f`` leaves, a clock
gate above each unit, 11 in all) and a branch of its own for the eight
RAMs (doc/floorplan.rst, "Clocks"). The ``clk`` pin's load is that
buffer's input and a short wire. The chip's tree must allow for the
block's insertion delay. The figures below are the rising edge's arrival at
the block's 8,601 registers and 8 RAMs, from the clock source, counted with
the sign-off's ``BUFx2`` driver on the ``clk`` pin (run R18, ``make
report-clock-tree``). The staging and segment-buffer RAMs are clocked early
on purpose (floorplan notes, RAM clock arrival), so the earliest figures
are theirs.

.. list-table::
   :header-rows: 1

   * - corner
     - sinks
     - early, min / mean / max
     - late, min / mean / max
     - skew (late)
   * - SS
     - registers
     - 341.6 / 351.7 / 367.5 ps
     - 390.7 / 404.9 / 424.6 ps
     - 33.9 ps
   * - SS
     - RAMs
     - 259.2 / 291.9 / 324.6 ps
     - 292.8 / 329.0 / 365.4 ps
     - 72.6 ps
   * - FF
     - registers
     - 207.4 / 217.1 / 237.9 ps
     - 237.0 / 248.4 / 273.2 ps
     - 36.3 ps
   * - FF
     - RAMs
     - 156.0 / 178.6 / 200.0 ps
     - 175.9 / 200.8 / 224.5 ps
     - 48.6 ps

Release 1.0 (run R8) had 314.3 / 375.7 / 421.2 ps of late arrival at SS
over registers and RAMs together, with 76.1 ps of register skew.

The timing models give the insertion from the ``clk`` pin, without the
driver and without derates, as ``min_clock_tree_path`` and
``max_clock_tree_path``: 264.4 to 426.1 ps at SS, 198.5 to 325.4 ps at TT
and 159.8 to 273.5 ps at FF (both edges). The sign-off's mean register
arrival, from which the port budgets count, was 378.3 ps at SS, 285.6 ps
at TT and 232.7 ps at FF (R8: 350.6, 258.4 and 206.7 ps).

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
     - 352.36 / 404.16 ps
     - 828.16 / 352.36 ps
     - -27.16 / -352.36 ps
   * - TT
     - 265.80 / 305.49 ps
     - 729.49 / 265.80 ps
     - 71.51 / -265.80 ps
   * - FF
     - 216.99 / 248.46 ps
     - 672.46 / 216.99 ps
     - 128.54 / -216.99 ps

The reference registers of run R18 are ``u_input/beat_data[38]`` at SS,
``u_cfl/base[128]`` at TT and ``u_idct_row/g_row[3].g_part[1].odd[45]`` at
FF; mode ``shift`` uses the same register at each corner. At SS the east output's ``-max`` delay is negative
(377 ps less the reference register's late arrival of 404.16 ps); it
states the same requirement as the sign-off's budget. With the
budgets resolved this way, the hand-off SDCs give the sign-off's slack on
every port path to 0.01 ps (check table below). They serve to time the
block alone, or flat in the chip, at their corner. Timed by its model in
the chip, the block's ports get their timing from the chip's own clock tree
and registers.

The tightest port path at SS is ``m_axis_tready`` into the output
registers' enables (+56.0 ps setup slack at sign-off, R8 +60.0).
``m_axis_tvalid`` had +350.7 ps, and the west stream inputs
+157.3 ps, which carry the delay that the flow's hold margin on the
inputs added (floorplan notes, input hold margin in the flow). Input hold
at sign-off is +58.0 ps on ``s_axis_tdata`` at SS and
+16.1 ps at FF (R8: +84.5 and +23.1 ps). The register port skew
of mode func, each port register's distance from the mean, is 12.1 ps at
SS, 9.5 ps at TT and 10.7 ps at FF in R18 (limit 47.2 ps).

Inside the block the smallest hold slack at sign-off is +3.7 ps at FF, on
a register path (R18, both modes). A chip that times the block flat, with
its own derates, parasitics or clock, should therefore check hold inside
the block as well as at its ports.

Reset
-----

``rst_n`` is synchronous and active low, and needs the clock running. If it
is first low in cycle t and first high again in cycle u, the block is in
reset from cycle t+2 to cycle u+1, and ``s_axis_tready`` and
``m_axis_tvalid`` are low in all those cycles. ``rst_n`` must stay low for at
least two cycles (u >= t+2). A beat transferred in cycle t
or t+1 is lost. A source may present a beat from cycle u on, the first cycle
in which ``rst_n`` is high, and must hold it until ``s_axis_tready`` takes
it once the block has left reset. The bench tests this access in its
``reset`` run. After reset the block uses W = 256, tag 0 and unity scales
until a configuration beat arrives.

Streams and latency
-------------------

- The first beat of a segment leaves exactly 57 cycles after the segment's
  terminating input beat was transferred, with a free lane and no beat
  waiting on ``m_axis_tready`` from cycle 0 until the segment's first beat,
  for every segment. The DMA can schedule its writes against this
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
   * - 0 to 6
     - 1,075
     - inverted
   * - 7
     - 1,076
     - not inverted

The lengths and inversions are those that ``make scan-sim`` traced and
shifted on the R18 netlist (8,601 flops; release 1.0 had 8,556 in chains
of 1,069 and 1,070). In mode ``shift`` the sign-off times ``scan_en`` with
half the shift period as its budget: the mode's worst setup path starts at
``scan_en`` (+1,505.2 ps at SS in R18), and so does its worst hold path at
TT (+13.6 ps).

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
the target. ``make handoff-check-selftest``, run on R18's views, shows that it fails
on a fast model whose clock-to-output is 100 ps longer (by 99.8 ps), on the
abstract as ORFS writes it, whose obstructions stop short of the outline
(7 layers), and on the slow corner's slacks held to the fast corner's
sign-off (by 217.25 ps).

The figures below are from run R18 (``build/handoff/check.rpt``; excerpt
``runs/excerpts/r18_handoff_check.rpt``). Each
timing model stands as one cell in a top with the same ports, timed with
the hand-off SDC of its corner and without derates, which the model does
not have. Its worst port slacks must lie within 10 ps of the routed
block's own, timed with the same SDC and without derates in the session
that writes the SDCs. The same session with derates gives the sign-off's
slack on every port path to 0.01 ps, and the sign-off's figure is shown for
comparison. At an output the model's hold slack is held to the block's
with the late arrival, because the model has only the late
clock-to-output.

.. list-table:: Worst port slack in ps, run R18: model / block without derates / sign-off
   :header-rows: 1

   * - path
     - SS
     - TT
     - FF
   * - ``clk`` to ``m_axis_tvalid``, setup
     - 379.0 / 378.8 / 350.7
     - 432.0 / 431.8 / 411.2
     - 460.0 / 459.8 / 443.4
   * - ``clk`` to ``m_axis_tvalid``, hold
     - 195.5 / 203.0 (late) / 140.0
     - 137.0 / 137.9 (late) / 96.4
     - 100.1 / 101.7 (late) / 69.0
   * - ``clk`` to ``m_axis_tdata``, setup
     - 409.6 / 409.5 / 382.9
     - 453.8 / 453.7 / 434.2
     - 478.5 / 478.4 / 463.0
   * - ``s_axis_tdata``, setup
     - 189.7 / 188.4 / 157.3
     - 293.5 / 292.6 / 270.4
     - 349.7 / 349.1 / 332.0
   * - ``s_axis_tdata``, hold
     - 83.2 / 81.9 / 58.0
     - 50.8 / 50.0 / 32.2
     - 31.2 / 30.7 / 16.1
   * - ``m_axis_tready``, setup
     - 94.7 / 93.4 / 56.0
     - 207.2 / 206.4 / 178.3
     - 266.3 / 265.8 / 243.0
   * - ``m_axis_tready``, hold
     - 88.8 / 88.4 / 99.1
     - 59.9 / 59.6 / 66.0
     - 44.2 / 44.0 / none

Every model figure is within 7.4 ps of the block's without derates, so all
21 pass; all but the hold at ``m_axis_tvalid`` are within 1.3 ps, where
release 1.0's models (R8) lay 4.6 to 8.7 ps off. The ``clk`` port now
drives one clock input buffer: the model no longer lumps the port's 200 um
of clock wire into one pin capacitance, which had made a driver in the top
read a later clock at the model's pin than at the block's own (10.3 to
13.0 ps off on release 1.1's candidate R14). The hold at ``m_axis_tvalid``
is 7.4 ps pessimistic at SS and 0.9 to 1.6 ps at TT and FF; its cause has
not been traced. At FF no endpoint's worst sign-off path starts at
``m_axis_tready`` for hold, so the sign-off's table has no figure there;
the row is judged against the block's own paths like every other. The SS
and FF views that ORFS wrote from R3 before, from the flow's SDC with its
port drivers, failed all 14 rows of their corners by 13 to 35 ps, which
is the ``clk`` driver counted into every arc.

The other rows of the check, all passing on R18 (54 rows in all):

- Hand-off SDCs: the port slacks of each of the six, timed on the routed
  block, equal the sign-off's of its mode and corner within 0.01 ps on
  1,013 to 1,015 port paths a corner in mode ``func`` and 18,237 to 18,239
  in mode ``shift`` (tolerance 0.05 ps).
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
