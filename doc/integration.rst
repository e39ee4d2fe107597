Integration notes
=================

Royan-CRF is delivered as one hard block on ASAP7. Both decoder cores of the
SoC instantiate the same block, from the same views. These notes give what
the chip integration must provide and what it can rely on.

The figures below are release 1.3's, from run R21: ``make signoff`` of
commit ``8be6630`` and its full sign-off, which ends in SIGNOFF PASS with
all nine goals (run record "R21: release 1.3"). ``make handoff-links
handoff-sdc handoff-models handoff-netlist HANDOFF_RUN=R21`` and then ``make
handoff-check`` ran in R21's clone on its final database. The check passed
54 of its 54 rows (HANDOFF CHECK PASS).
Release 1.0's and 1.1's figures are in run records R8 and R18 and in this
file at commits ``02540fc`` and ``3da224d``.

Against release 1.1, the chip sees the same ports, pins, outline, RAMs,
clock structure, supply straps and port budgets. The clock insertion delay
is 20.5 ps shorter at SS (the sign-off's mean register arrival,
357.8 against 378.3 ps), and the register skew is 0.6 ps smaller
(33.3 against 33.9 ps). The scan chains are 1,080 and 1,081 flops
long, against 1,075 and 1,076. The timing models come within 3.3 ps of
the block at every port, against 7.4 ps.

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
     - layout, in which the RAMs are empty cells
   * - ``royan_crf.lef``
     - abstract with outline, pins, M7 supply pins and obstructions on M1 to M7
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
are plain SDC and source no file of the sign-off tool. Each timing model is
written in an OpenROAD session with its corner alone, because with several
corners loaded the fast model takes the slow clock-to-output. The models are
written without a driver on the ports, so that the driver's delay on ``clk``
is not counted into every arc. Instead, each input is given the slew that
the sign-off's ``BUFx2`` driver gives it. On ``clk``, which drives one clock
input buffer, that is 24.8 ps rising and 20.3 ps falling at SS, 16.7 and
14.4 ps at TT, and 12.5 and 11.3 ps at FF.

The models have no OCV derate, and each clock-to-output arc is the late
one. A chip that times the block by its model must therefore apply its own
derates to the model's arcs and keep a margin at the block's ports. Timed
without derates, the model's setup slacks at the ports and its hold slack
at ``s_axis_tdata`` were 15.0 to 37.8 ps better than the sign-off's, its
hold slack at ``m_axis_tvalid`` 31.2 to 56.6 ps better and its hold slack at
``m_axis_tready`` 9.5 to 27.1 ps better (run R21, table below). The netlist
and SPEF with the hand-off SDCs give the sign-off's port slacks.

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

Signals use M1 to M7 only. The LEF obstructs these layers over the whole
outline, and leaves M8 and M9 free for the chip's power. ORFS's abstract
stops its obstructions 3.1 um short of the north edge, at the extent of the
block's shapes, so ``make handoff`` widens them to the outline.

Power
-----

The block draws 58.66 mW at TT on the sign-off's workload run (run R21),
37.29 mW in the RAMs and 21.37 mW in the standard cells. Of the standard
cells' share, 5.79 mW is drawn in the clock network and 0.168 mW is
leakage. The RAMs' share is an estimate, from their Liberty views and the
specification's 1.5 mW for each 256x64 and 2.0 mW for each 64x256 accessed
every cycle. The activity comes from a run without cell delays, so glitch
power is left out. Over the run's 6,403.9 ns the block took 375.7 nJ.

The block's supply pins are its M7 straps, 0.544 um wide, which run the
height of the core (y = 3.231 to 144.729 um). VDD and VSS alternate every
9.6 um, so each rail has a strap every 19.2 um (14 VDD and 15 VSS straps).
The chip's M8 straps must cross them and connect at every crossing.

The sign-off's IR analysis feeds each rail where the chip's M8 straps are
assumed to cross the block. The straps of each rail are taken 30 um apart,
VDD from y = 7.5 um and VSS from y = 22.5 um above the south edge, which
gives 70 VDD and 75 VSS feed points (``make ir-sources`` writes them from
the floorplan). The drop inside the block was then 1.906% on VDD
(13.3 mV) and 1.494% on VSS (10.5 mV) in run R21, with the RAMs' power
counted as above. The specification's 3% limit is therefore met only with
that feed or a denser one. A sparser M8 grid moves the feed points apart and
raises the block's drop.

The chip's own drop, from its bumps to the M8 straps over the block, adds to
the block's. In a hierarchy the limit per rail is shared between the levels.
With the block's 1.91% on VDD, the chip's grid may lose at most 1.09%
(7.7 mV) of the supply down to the crossing points, or the block's share
must be set lower and the block closed again.

Clock
-----

``clk`` enters at the south edge and drives one clock input buffer
(``BUFx12``) in the first row above its pin. That buffer drives the
register tree (``BUFx12`` root and trunk, ``BUFx6f`` leaves, a clock gate
above each unit, 11 in all) and a branch of its own for the eight RAMs
(floorplan notes, "Clocks"). The ``clk`` pin's load is that buffer's input
and a short wire. The chip's tree must allow for the block's insertion
delay. The figures below are the rising edge's arrival at the block's
8,642 registers and 8 RAMs, from the clock source, counted with the
sign-off's ``BUFx2`` driver on the ``clk`` pin (run R21, ``make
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
     - 320.4 / 332.5 / 344.6 ps
     - 363.8 / 383.2 / 397.1 ps
     - 33.3 ps
   * - SS
     - RAMs
     - 247.2 / 275.8 / 319.3 ps
     - 279.3 / 311.2 / 359.8 ps
     - 80.5 ps
   * - FF
     - registers
     - 192.5 / 202.0 / 215.5 ps
     - 220.8 / 231.5 / 245.9 ps
     - 25.1 ps
   * - FF
     - RAMs
     - 147.3 / 167.8 / 194.1 ps
     - 166.1 / 189.0 / 218.3 ps
     - 52.2 ps

The timing models give the insertion from the ``clk`` pin, without the
driver and without derates, as ``min_clock_tree_path`` and
``max_clock_tree_path``. Over both edges these span 251.7 to 394.9 ps at SS,
187.7 to 297.2 ps at TT and 150.6 to 244.3 ps at FF. The sign-off's mean register
arrival, from which the port budgets count, was 357.8 ps at SS, 267.8 ps
at TT and 216.7 ps at FF.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers, not
from the ``clk`` pin. The budget outside the block is 424 ps on the west
stream and ``rst_n``, 377 ps on the east stream, and half the 10 ns shift
period on the scan ports in mode ``shift`` (:doc:`interface`, timing at the
ports). The hand-off SDCs state this with plain numbers. The sign-off
counts each budget from the register whose arrival is nearest the mean. The
SDC adds that register's arrival to every input delay and subtracts it from
every output delay, its late arrival for ``-max`` and its early one for
``-min``.

.. list-table::
   :header-rows: 1

   * - corner
     - reference register arrival, early / late
     - west input, -max / -min
     - east output, -max / -min
   * - SS
     - 332.14 / 383.52 ps
     - 807.52 / 332.14 ps
     - -6.52 / -332.14 ps
   * - TT
     - 249.34 / 286.32 ps
     - 710.32 / 249.34 ps
     - 90.68 / -249.34 ps
   * - FF
     - 201.25 / 232.17 ps
     - 656.17 / 201.25 ps
     - 144.83 / -201.25 ps

The reference registers of run R21 are ``lane[2].u_lane/word0[109]`` at SS,
``u_cfl/out_samples[237]`` at TT and ``lane[3].u_lane/payload[146]`` at FF, and mode
``shift`` uses the same register at each corner. At SS the east output's
``-max`` delay is negative (377 ps less the reference register's late
arrival of 383.52 ps), and it states the same requirement as the
sign-off's budget. With the budgets resolved this way, the hand-off SDCs
give the sign-off's slack on every port path to 0.01 ps (check table
below). They serve to time the block alone, or flat in the chip, at their
corner. Timed by its model in the chip, the block's ports get their timing
from the chip's own clock tree and registers.

The tightest port path at SS is ``m_axis_tready`` into the output
registers' enables (+55.3 ps setup slack at sign-off). ``m_axis_tvalid``
had +327.7 ps, and the west stream inputs +153.1 ps, which carry the
delay that the flow's hold margin on the inputs added (floorplan notes,
input hold margin in the flow). Input hold at sign-off is +71.6 ps on
``s_axis_tdata`` at SS and +18.4 ps at FF. The register port skew of mode
func, each port register's distance from the mean, is 11.2 ps at SS,
10.4 ps at TT and 13.5 ps at FF in R21 (limit 47.2 ps).

Inside the block the smallest hold slack at sign-off is +3.5 ps at FF, on
a register path (R21, both modes). A chip that times the block flat, with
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
   * - 0 to 2 and 4 to 6
     - 1,080
     - not inverted
   * - 3 and 7
     - 1,081
     - inverted

The lengths and inversions are those that ``make scan-sim`` traced and
shifted on the R21 netlist (8,642 flops). In mode ``shift`` the sign-off
times ``scan_en`` with half the shift period as its budget, and the mode's
worst setup path starts at ``scan_en`` (+1,964.1 ps at SS in R21).

RAMs
----

The eight RAMs are black boxes, ``fakeram7_64x256`` and ``fakeram_256x64``
of the platform, with LEF and Liberty only and an empty GDS cell. Their only
Liberty view is typical, used at every corner with a 10% derate instead of
5%. Every timing figure that passes through a RAM is therefore an estimate,
and so are the power and IR drop, which count 1.5 and 2.0 mW per RAM. The
block's final timing needs views of the real memories at every corner.

Check of the views
------------------

``make handoff-check`` holds each view against the floorplan and against
the sign-off run of the same database. A figure outside its tolerance fails
the target. ``make handoff-check-selftest`` breaks the views in three ways,
each of which the check must fail. It makes the fast model's clock-to-output
100 ps longer, takes the abstract as ORFS writes it, whose obstructions stop
short of the outline, and holds the slow corner's slacks to the fast
corner's sign-off. On R21's views the check failed all three, by 99.8 ps,
on 7 layers and by 214.52 ps.

The figures below are from run R21 (``build/handoff/check.rpt``, excerpt
``runs/excerpts/r21_handoff_check.rpt``). Each timing model stands as one
cell in a top with the same ports, timed with the hand-off SDC of its corner
and without derates, which the model does not have. Its worst port slacks
must lie within 10 ps of the routed block's own, timed with the same SDC
and without derates in the session that writes the SDCs. The same session
with derates gives the sign-off's slack on every port path to 0.01 ps, and
the sign-off's figure is shown for comparison. At an output the model's
hold slack is held to the block's with the late arrival, because the model
has only the late clock-to-output.

.. list-table:: Worst port slack in ps, run R21: model / block without derates / sign-off
   :header-rows: 1

   * - path
     - SS
     - TT
     - FF
   * - ``clk`` to ``m_axis_tvalid``, setup
     - 356.2 / 356.0 / 327.7
     - 411.9 / 411.7 / 391.1
     - 443.0 / 442.8 / 426.4
   * - ``clk`` to ``m_axis_tvalid``, hold
     - 222.1 / 225.4 (late) / 165.5
     - 154.9 / 155.3 (late) / 114.3
     - 116.3 / 118.1 (late) / 85.1
   * - ``clk`` to ``m_axis_tdata``, setup
     - 355.3 / 355.2 / 326.9
     - 419.6 / 419.6 / 399.3
     - 458.3 / 458.2 / 442.6
   * - ``s_axis_tdata``, setup
     - 184.5 / 183.1 / 153.1
     - 290.9 / 290.1 / 268.7
     - 350.3 / 349.8 / 333.1
   * - ``s_axis_tdata``, hold
     - 96.9 / 95.5 / 71.6
     - 57.7 / 56.9 / 39.3
     - 33.5 / 32.9 / 18.4
   * - ``m_axis_tready``, setup
     - 93.0 / 91.7 / 55.3
     - 213.3 / 212.4 / 185.5
     - 272.4 / 271.8 / 249.9
   * - ``m_axis_tready``, hold
     - 132.7 / 132.2 / 105.6
     - 91.6 / 91.3 / 72.4
     - 62.7 / 62.5 / 53.2

Every model figure is within 3.3 ps of the block's without derates, so all
21 pass. All but the hold at ``m_axis_tvalid`` are within 1.4 ps. The
hold at ``m_axis_tvalid`` is 3.3 ps pessimistic at SS and 0.4 to 1.9 ps at TT
and FF, and its cause has not been traced.

The other rows of the check, all passing on R21 (54 rows in all), are
these.

- The port slacks of each of the six hand-off SDCs, timed on the routed
  block, equal the sign-off's of its mode and corner within 0.01 ps on
  1,015 port paths a corner in mode ``func`` and 18,321 in mode ``shift``
  (tolerance 0.05 ps).
- The LEF and the database both have an outline of 288.144 x 147.96 um.
  The 295 signal pins have the shape, layer and place of the database's,
  132 on the west edge on M4, 144 on the east edge on M4 and 19 on the
  south edge on M5, and none is off its planned edge. The 14 VDD and 15
  VSS pin shapes are the M7 straps. M1 to M7, the layers that the
  database uses, are obstructed over the whole outline, and nothing is above
  M7.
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
