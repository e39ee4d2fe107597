Floorplan, power and clock plan
===============================

The floorplan follows the data flow from west to east: input and lanes in
the west third, staging RAMs and the transform in the middle third, the
segment buffer and the output stage in the east third. The scripts in
``flow/scripts`` find every macro, port and net by query, so they do not
depend on instance numbering.

Outline
-------

The core is sized from synthesis at 54% starting utilization. It was set
from the synthesis of run S4 (14,070 um2 of cells, 53.69%) and is fixed from
RTL freeze on. The frozen RTL (commit ``8583d40``), synthesized in run R2,
fills it as follows:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells after synthesis, four lanes (run R2)
     - 114,421 cells, 13,971 um2
   * - RAMs, 2 x 33.25 x 46.8 + 6 x 16.72 x 42.0
     - 7,326 um2
   * - core needed at 54%
     - 39,438 um2
   * - core, 524 rows of 5,216 sites
     - 281.664 x 141.48 um (39,850 um2, 1.991:1, 53.44%)
   * - die, 3.24 um (12 rows) around the core
     - 288.144 x 147.96 um (42,634 um2)

The core height is a number of rows that is 4 modulo 8, which puts every RAM
pin on an M4 track in both orientations. The core width is a multiple of
0.108 um. The 53.44% counts the synthesized cells and the RAMs against the
core, as ``make check-floorplan`` does (run R2, which passes within one point
of 54%). The die area is also a goal of the sign-off limits, at most
42,634 um2.

The cell area grows after synthesis. The floorplan step removes 246 unused
instances and adds tie and tap cells, and every flop becomes the larger scan
flop (624 um2 more), so the floorplan database of run R2 holds 14,675 um2 of
cells, 55.2% of the core with the RAMs. Hold repair adds most of the rest
(10,189 buffers reported in run R2, 1,074 in run R6 once the clock tree
was designed; 1,760 cells named ``hold`` in the netlist of the release run
R8, with its input hold margin). The sign-off of run R8 counts 116,450
placed cells of 14,947 um2, 56.2% of the core with the RAMs (R6: 116,437
cells of 14,964 um2; R3: 124,937 cells of 15,571 um2).

Macros
------

.. list-table::
   :header-rows: 1

   * - RAMs
     - place
     - orientation
   * - staging, 2 x ``fakeram7_64x256``
     - middle third, one against the north edge and one against the south
       edge, just east of the lanes' third
     - R0 on the north edge, MX on the south edge, so both have their pins
       on the west side, facing the lanes
   * - segment buffer, 6 x ``fakeram_256x64``
     - east third, bank 0 against the north edge and bank 1 against the south
       edge, flush with the east core edge, 8 um apart
     - as the staging RAMs, pins west

Every RAM keeps 4 um free of cells on its pin side and 2 um on its other
inner sides. The 8 um channels between segment-buffer RAMs are blocked for
cells, because the keep-outs would leave only slivers there, and they carry
the pin escapes of the RAM to their east. The output stage and the drain
logic sit in the middle channel between the two RAM rows, which opens onto
the east pins.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
   * - ``s_axis_*``
     - west, centred, 0.48 um apart
     - M4
   * - ``m_axis_*``
     - east, in the channel between the two rows of segment-buffer RAMs
     - M4
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5

Every pin is one minimum width (0.024 um) across and 0.4 um deep. The kit
forbids M4 and M5 shapes whose narrow side is an even multiple of the
minimum width (M4.W.3, M5.W.3). Run R2 drew its pins 0.048 um across and the
DRC deck flagged them, so the ECO stage narrows such pins on a database
drawn before the change. In run R3 it narrowed 295 pin shapes, and the deck
then found no marker on either of its two draws of 87 windows (of 435).

No signal uses a layer above M7.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - straps
   * - M1, M2
     - rails on every row
   * - M5
     - 0.12 um, pitch 5.4 um
   * - M6
     - 0.288 um, pitch 5.4 um
   * - M7
     - 0.544 um, VDD and VSS alternating every 9.6 um, so each rail has a
       strap every 19.2 um; these are the block's power pins

The RAMs' supply rails on M4 are reached from the M5 straps that cross them.
The M6 to M7 vias use a cut pitch of 0.34 um by 0.08 um to keep the deck's
via spacing. The chip's M8 straps are assumed to cross the block every 30 um
for each rail (VDD from 7.5 um and VSS from 22.5 um above the south edge)
and to feed it at every crossing with the block's M7 straps. That gives 70 feed
points for VDD and 75 for VSS, which ``scripts/ir_sources.tcl`` writes from
the floorplan database into the sign-off configuration.

Static IR drop is judged by the sign-off command at the power of the
workload run at TT, against 3% of the supply on each rail. The RAMs count
with their Liberty power plus the specification's 1.5 mW (256x64) and
2.0 mW (64x256) each. The full sign-off of the release run R8 gives (R6:
1.921% and 1.494% at the same points):

.. list-table::
   :header-rows: 1

   * - rail
     - static drop
     - worst point
   * - VDD
     - 1.916% (13.4 mV)
     - segment-buffer RAM ``u_raster/g_ram[2]``, north row, at (276.544, 123.888) um
   * - VSS
     - 1.495% (10.5 mV)
     - segment-buffer RAM ``u_raster/g_ram[5]``, south row, at (276.544, 24.456) um

The power of the same run is 61.51 mW at TT on the workload run (R6:
61.62 mW). The RAMs take 37.3 mW of it (their Liberty views and the 13.0 mW added above), and
the standard cells 24.2 mW (7.6 mW in the clock network). The
RAMs have only typical, abstract views, so the power and the IR drop are
estimates. The activity comes from a simulation without cell delays, so
glitch power is left out.

Clocks
------

There is one clock, ``clk``, entering at the south edge. Each lane, the
dequantizer, both transform passes, the predictor and the raster logic have
their own clock gates (``ICGx1_ASAP7_75t_L``, test enable on ``scan_en``),
11 in all, because the dequantizer and the predictor have two each. The tree
is built after detailed placement by the flow's tree builder, and
``flow/scripts/cts_pre.tcl`` and ``cts_post.tcl`` shape it before and after.

Release 1.1 changed the tree (commit ``8480247``; the tree of release 1.0
is described in its own subsection below). Tree builder settings
(``CTS_ARGS`` in ``flow/config.mk``):

- ``BUFx12_ASAP7_75t_L`` at the root and in the trunk, ``BUFx6f_ASAP7_75t_L``
  at the leaves, which drive about ten registers each. Both are LVT.
- No dummy loads. In release 1.0 the all-``BUFx12`` tree and its 802 dummy
  loads drew 7.57 mW of the 24.18 mW of standard-cell power; on R8's
  placement the tree with ``BUFx6f`` leaves and no dummy loads drew a third
  less on the estimate (run record R9, experiment E5).
- Clock wires estimated on M5 (19 ohm/um) instead of the platform's clock
  average (51 ohm/um), and routed on M4 to M7.
- A buffer every 50 um, and up to 75% of the sinks on either side of a
  split. With the builder's own limit of 60%, the tree of run R2 fed a group
  of west registers from a tap 150 um to the east, through a buffer that the
  builder's clock-net repair added, and those registers came about 60 ps
  after the rest.

Before the tree, the RAMs' clock pins leave the clock net, so that the
builder does not give them a macro tree of their own.

After the tree (``flow/scripts/cts_post.tcl``), in this order:

- Each register on a net that also drives tree buffers moves to the nearest
  leaf net below the same clock gate, if the centre of that leaf's
  registers lies within 20 um. A register farther from every leaf gets a
  copy of the nearest leaf's buffer beside it (``clkstray_N``), driven from
  the net that it hung on. In run R20 ``u_reset/port_rst``, placed beside
  the ``rst_n`` pin, moved to a leaf 94.3 um away, and the sign-off's port
  register skew was 29.1 ps at FF against the goal of 25 ps, 15.6 ps more
  than that of any other register.
- The steps below judge clock arrivals on the placement estimate with M7's
  resistance and capacitance for clock wires (the tree builder itself keeps
  M5's). On run R12's routed database at SS, branch means estimated so came
  within 6 ps of the sign-off's for eleven of the twelve branches (the
  ungated one 9.7 ps late) and the means of the ungated branch's groups of
  leaves within 3.5 ps, where M5's estimate read lane 1's branch 12 ps late:
  its gate hung on a 155 um wire, and long clock wires route on M6 and M7.
- Branch balance (``domain_balance.tcl``): the builder balances the branches
  under the 11 clock gates against the ungated branch a whole buffer at a
  time. Every branch may get a chain of LVT buffers in front of its root
  pin (the clock gate's CLK, or the input of the ungated branch's highest
  buffer): none, one of six sizes (``BUFx6f``, ``BUFx12f``, ``BUFx3``,
  ``BUFx2``, ``BUFx12``, ``BUFx4``, which add about 14 to 41 ps, 2 to 5 ps
  apart) or three chains of two. Each branch's mean is measured with each
  chain, one branch at a time, with the parasitics of the changed nets
  alone and an incremental timing update (2 to 6 s a trial, against 25 s
  for a full update, with the same result on R12's tree). The target is
  the mean at which the largest distance of any branch's best chain is
  least, with 0.2 ps counted for each buffer. A clock gate whose CLK net
  spreads over more than 25 um always gets a buffer beside it: in run R12
  lane 1's gate hung on a 155 um leaf wire with 74 ps of slew at its CLK
  at TT, against the sign-off's 60 ps.
- Leaf split (``leaf_split.tcl``): a leaf of more than 16 registers is cut
  into groups of at most 16 along the longer side of its registers'
  bounding box, each group after the first with a copy of the leaf buffer
  driven from the same net. In run R10 leaves of 27 to 51 registers drove
  66 clock pins over the sign-off's 60 ps slew limit at TT, and in R12 a
  leaf of 20 reached 60.0 ps (each register adds about 1 ps).
- Branch split (``leaf_split.tcl``): a tree buffer (``clkbuf_*``) that
  drives more than 8 tree buffers and nothing else, and that a buffer
  drives, is split the same way into groups of at most 8. In run R12 the
  ungated branch's buffers with 8 to 20 leaf buffers passed input slews of
  37 to 88 ps at SS to their leaves, and their groups came 25 to 45 ps
  after those of buffers with 1 to 5. Under a clock gate the copies would
  load the gate's weak output: in the first trial of run R13 that made the
  scale branch 25 ps late.
- Group balance (``group_balance.tcl``): a group is the leaves that one
  buffer drives. Each group may get a chain, from the same list, in front of
  the buffer that drives it. The chains' delays are measured on the four
  groups nearest the median size and taken as the same for all; the target
  is chosen as for the branches, with 0.02 ps counted for each buffer, and
  up to three more rounds give each group that is more than 4 ps from the
  target the chain whose measured delay comes nearest to what it still
  needs (chains put in together read a few picoseconds earlier than each
  alone). In run R12 the ungated branch's groups had mean arrivals from 389
  to 435 ps at SS.
- Sink balance (``sink_balance.tcl``): a register clocked more than 20 ps
  from the mean (``ROYAN_SKEW_BAND``) moves to a leaf of the same clock gate
  within 40 um whose registers are clocked at least 5 ps nearer its target,
  up to six added registers a leaf in each pass, in up to four passes, and
  no leaf beyond 16 registers. Registers on port
  paths are held within 12 ps (``ROYAN_PORT_BAND``), since the port budgets
  count from the mean, and those that take an input port aim 10 ps before
  the mean (``ROYAN_INPUT_ADVANCE``): their setup has over 40 ps to spare,
  and each picosecond earlier is one less of hold delay on the input path.
  A tree buffer left with nothing to drive is then removed: in run R12, 61
  leaf buffers without a register still switched.
- RAM branch (``ram_clock.tcl``): the RAMs are clocked from a branch of
  their own that starts at the ``clk`` port and shares no net with the
  register tree. A trunk of ``BUFx12`` runs from the port to a hub in the
  middle of the core, and each RAM hangs on the hub through a chain of
  ``BUFx4`` ending in a ``BUFx12`` beside its clock pin. The chain's length
  sets the RAM's arrival, as described below.
- Clock input buffer (``clock_port_buffer.tcl``): once the branches are
  built, the ``clk`` port drives one ``BUFx12`` in the first row above its
  pin (``clkport_0``), and that buffer drives the RAM trunk, the register
  tree's root and the chains in front of the clock gates' branches. Before
  it, the port drove about 200 um of wire to those three (25.2 fF on the
  placement estimate of run R15's tree). A timing model states that load as
  one lumped pin capacitance, so a driver in the chip reads a later clock
  at the model's pin than at the block's own: R14's hand-off check found
  the models' clock 10 to 13 ps late. With the buffer, the same check on
  R15's tree placement read within 1.3 ps (run record R15). All branches
  sit behind the buffer, so their balance is kept.
- The scan chains keep their flops but are reordered so that flops on one
  leaf net follow each other. A scan link between two leaves sees their
  skew as a hold requirement.
- Every net and cell of the clock network is marked ``dont_touch``, so the
  later timing repairs buffer and resize data paths only.
- The constraints are read again once the tree exists, so that port budgets
  count from the registers' mean clock arrival.
- Vt recovery (``vt_recover.tcl``): synthesis maps freely to SLVT. Every
  SLVT cell whose worst path keeps more than 35 ps of setup slack at SS
  (``ROYAN_VT_FLOOR``) changes to its LVT twin, most slack first, down to
  5% of the cells (``ROYAN_SLVT_TARGET``); a recovered cell on a path that
  then falls under 25 ps (``ROYAN_VT_MARGIN``), or that drives a pin over
  its slew limit, changes back.
- Setup and hold are then repaired with the built clocks at the SS and FF
  corners, setup to a margin of 25 ps (``SETUP_SLACK_MARGIN``) and then hold
  to 10 ps. For the hold repair alone the RVT delay cells HB1 to HB4, which
  the platform's dont-use list bars with every ``*xp*`` cell, are free: the
  input ports' paths need 40 to 90 ps at FF each, and with buffers only the
  repair strung 1,451 cells in run R10 and 652 with the delay cells in R12. The margin of 25 ps covers the 13.5 ps by which release 1.0's
  setup fell from the global-route estimate to the extracted routes, and
  the ECO stage's 10 ps.

Release 1.0's tree
~~~~~~~~~~~~~~~~~~

Release 1.0 used ``BUFx12_ASAP7_75t_L`` only, with the builder's dummy
loads, and hung each RAM on the ungated register tree through a
``BUFx12`` beside its clock pin, on the net among the three above its
nearest leaf whose arrival came closest to the RAM's target. In run R3 the
mean late arrival of every clock gate's registers lay within 15 ps of the
ungated registers' mean (380.9 ps at SS), so the gates themselves cost
little skew. The register skew of R2 and R3 (94.4 ps at SS in R3) came
from single branches: the long west branch above, and registers that the
builder hangs on a net that also drives tree buffers, which arrive one
level early. Run R6, with both removed, still had 95.9 ps at SS (71.1 ps at
FF), and the release run R8 76.1 ps (56.8 ps at FF). There the ungated
registers held the latest arrival, where the RAM buffers hung 40 to 80 um
of wire on nets high in the ungated tree (run records R5 and R6).

RAM clock arrival
~~~~~~~~~~~~~~~~~

A RAM clocked earlier gains setup on its read paths and hold on its write
paths, and loses setup on its write paths. Every RAM input needs 50 ps of
hold at every corner, so the write paths get hold buffers, and a buffer
that adds hold slack takes the same time from the setup slack of the path
through it. Moving the RAM clock earlier by its hold deficit therefore costs
no write setup, and only a move beyond that trades write setup for read
setup. For each RAM, with the slacks taken on the placed database right
after the tree, on the shortest chain and before any repair:

.. math::

   a = \max\left(h_m - h_w,\; \frac{s_w - s_r}{2}\right)

where ``s_r`` and ``s_w`` are the worst read and write setup slacks, ``h_w``
the worst write hold slack and ``h_m`` the 10 ps hold margin. The RAM's
target arrival is its first arrival less ``a``; a negative ``a`` clocks it
later. Its chain then gets as many buffers as bring it nearest the target,
at least one every 80 um of the path from the hub, in up to four rounds,
the first assuming 20 ps a buffer and later ones the delay that the RAM's
own last change gave. The flow prints each RAM's slacks, target, arrival
and chain length in the tree step's log.

In the release run R10 the segment-buffer RAMs read into the output
registers with 427 to 456 ps to spare and their write setup lay between
-25.7 and +46.2 ps before repair, so their targets lay 21 to 67 ps after
their first arrival; they were clocked at 369.8 to 416.7 ps at SS on the
estimate through four or five chain buffers, within 12 ps of their
targets. The staging RAMs read with 102.6 and 151.9 ps to spare and were
clocked at 362.9 and 391.6 ps (targets 369.1 and 373.6 ps; the second is
18 ps late, since one chain buffer more or less moves it by about 25 ps).

Release 1.0 hung each RAM's buffer on the register tree, on the net among
the three above its nearest leaf whose arrival came closest to the target,
with ``a`` no less than 0. In run R5 the segment-buffer RAMs read into the
output registers with over 280 ps to spare and missed write setup by 85 to
125 ps before repair, with 14 to 31 ps of hold deficit, so their target was
earlier by that deficit only. For five of the six no candidate net came
closer to it than the first one. The staging RAMs missed read setup by 42
to 57 ps with over 180 ps of write setup, so their targets were 112 and 119
ps earlier, and the chosen nets came within 28 and 34 ps of them.

Timing modes
------------

.. list-table::
   :header-rows: 1

   * - mode
     - SDC
     - period
     - case analysis
   * - ``func``
     - ``flow/constraints/func.sdc``
     - 943 ps
     - ``scan_en`` = 0 at sign-off, free in the flow
   * - ``shift``
     - ``flow/constraints/shift.sdc``
     - 10 ns
     - none, ``scan_en`` is timed

The flow reads only the func constraints, and mode shift is timed at
sign-off. Both modes use 28 ps of setup and 8 ps of hold uncertainty, 5%
derates on cells and nets, and 10% on the RAMs, whose only view is typical.
Port budgets count from the mean clock arrival. They are 424 ps on the west
stream and ``rst_n`` and 377 ps on the east stream, in both modes. The scan
ports take the budget of ``rst_n`` in mode func and half the shift period in
mode shift.

The parse-lane loop is a single-cycle path with no exception. Its routed
slack at SS is 141.2 to 216.8 ps over the four lanes (release run R21,
``make report-lane-loops``, written out as the lane report,
``runs/lane_report.rst``, with each lane's cell count and wire delay).

Repair margins
~~~~~~~~~~~~~~

Slew and load are repaired to 15% under the library limits, before and
after global routing (``SLEW_MARGIN`` and ``CAP_MARGIN``). The margin comes
from the error of the global-route estimate in run R2: of the 256 input
pins with over 250 ps of slew on the estimate, the extracted slew at SS was
up to 16% higher (median 2%), and the one net that ended over the 320 ps
limit (4 pins at 338.6 ps in R2 and R3) was at 298 ps on the estimate.
Pins that the estimate put lower can be off by more (up to 55%, from 205 to
317 ps), but all of them ended under the limit. A margin of 15% puts the
repair target at 272 ps, which covers the worst error seen above 250 ps.
The load margin follows the slew margin, since the same wire estimate
drives both. Hold is repaired with a 10 ps margin at FF.

The margin did not hold in run R6. Its two misses after routing were on
nets of 65 and 102 sinks, and the placement estimate put the larger one at
159.9 ps where the extracted wires gave 315.2 ps at SS and 333.7 ps at FF:
on a net of that size the estimate misses most of the wire resistance, and
no margin covers an error of that size. The flow's branch of the func
constraints therefore sets a fanout limit of 48, so that the repairs split
such nets into buffered groups. Sign-off judges slew and load, not fanout,
and does not read the limit. In run R7 the placement repair split 270
nets for fanout, and no pin ended over the slew limit at any corner (worst
296.1 ps at SS).

Input hold margin in the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the clock arrival of one reference register,
the one nearest the registers' mean arrival. The flow chooses it once, when
the clock tree is built, on the placement estimate of the tree's wires, and
its SDCs carry that choice to the end. Sign-off chooses again on the
extracted tree. In run R7 the flow chose ``u_config/active_tag[6]`` and
sign-off ``u_cfl/base[217]``: the ECO session read +2.1 ps of hold at FF on
the input paths where sign-off read -15.8 ps, an error of 17.9 ps, and
sign-off failed on the hold of 104 input paths (to the input stage's beat
register, the scan chains' heads, ``s_axis_tuser`` and ``s_axis_tlast``),
by up to 21.3 ps at SS.

The flow's branch of ``func.sdc`` therefore sets every input's minimum
delay 30 ps earlier than the budget (``input_hold_margin``): the 17.9 ps
error of R7, plus about 8 ps, since the repairs aim at 10 ps of hold
(``HOLD_SLACK_MARGIN``) and the ECO session of R7 found 2.1 ps left on the
routed wires, plus a few ps. Hold repair then adds that delay on
the input paths, which have over 400 ps of setup to spare. Sign-off, the own
checks and the hand-off SDCs set ``SIGNOFF_MODE`` and keep the budget of
0 ps. The maximum delays and the output budgets are the same in both.

In run R8, the first with the margin, sign-off reads at least +60.9 ps of
hold on the input paths at SS, +34.5 ps at TT and +20.6 ps at FF (R7:
-21.3, -17.6 and -15.8 ps); the hold repairs left about 400 more hold cells
in the netlist than in R7 (1,760 against 1,358), and the setup of the input
paths stays at +60.0 ps or more at SS.

Release 1.1 derives the margin again from its tree. The sink balance holds
the port registers within 12 ps of the mean (input registers 10 ps before
it), so the reference register that the flow chooses and the one that the
sign-off chooses are both near the mean. On the global routes of the trial
in run R9, ``make report-port-hold-grt``'s method (the reference chosen
again as the sign-off chooses it) read +40.2 ps of input hold at FF, which
is the repair's 10 ps aim plus the 30 ps margin: the two choices no longer
differed. The margin is therefore 10 ps in release 1.1, for the change from
global to detailed routes that R7's ECO session measured (about 8 ps).

Exception on ``scan_en``
~~~~~~~~~~~~~~~~~~~~~~~~

The constraints hold one path exception, and only the flow reads it. When
``SIGNOFF_MODE`` is not set, ``func.sdc`` sets:

.. code-block:: tcl

   set_false_path -setup -from [get_ports scan_en]

In mode func ``scan_en`` is constant at 0, so its paths carry no
transition at the functional clock. The port drives the SE pins of the
8,556 scan flops and the test enables of the 11 clock gates. Timed at
943 ps, setup repair would build a fast buffer tree across the whole die for
a signal that changes only between shift and capture, which the tester
drives at the 100 MHz of mode shift.

The exception is narrow:

- It applies in the flow only. At sign-off ``SIGNOFF_MODE`` is set, and
  mode func holds ``scan_en`` at 0 by case analysis instead. Mode shift
  leaves it free and times its paths at the 10 ns shift period.
- It removes setup only, and only on paths that start at this one port.
  Hold on the same paths is still timed in the flow and repaired where it
  fails.
- It is not a multicycle path. No path between registers within ``clk`` is
  relaxed, and the scan paths between flops keep their setup and hold
  checks.

The sign-offs of runs R3, R6 and R8 read no false or multicycle path in either mode.
Their two exceptions were the case analyses on ``scan_en``, 0 in mode func
and 1 in mode shift, so the switch of ``scan_en`` between shift and capture
was timed in neither mode. Mode shift now leaves ``scan_en`` free, and the
case analysis of mode func is the only exception left.

The exception came with commit ``ec7ecfc``, after the synthesis of run R2.
The flow carries the constraints copied at synthesis through placement, so
in R2 the exception took effect from the clock tree on, where the
constraints are read again.

Timing of ``scan_en``
~~~~~~~~~~~~~~~~~~~~~

In mode shift ``scan_en`` has the tester's budget of the other scan inputs
(5 ns maximum and 0 minimum input delay from the mean clock arrival) and no
case analysis. Setup and hold are then timed from ``scan_en`` to the SE pins
of the 8,556 scan flops and to the test enables of the 11 clock gates, in
both directions of the switch. With ``scan_en`` free, the shift and the
capture paths of every flop are timed at 10 ns in this mode.

The database of release 1.0 (run R8) was timed again with these
constraints, using the sign-off's timing group. All eight timing checks pass, and mode
func reads the same slacks as in R8. The figures by pin come from an
own OpenSTA session with the same parasitics and constraints, whose
worst setup equals the sign-off's. Mode shift now reads this (ps):

.. list-table::
   :header-rows: 1

   * - check in mode shift
     - SS
     - TT
     - FF
     - worst endpoint
   * - setup, ``scan_en`` to SE, worst of the mode
     - +2,105.3
     - +2,865.5
     - +3,213.9
     - ``u_staging/scale_file[7][4]``
   * - hold, worst of the mode
     - +15.5
     - +10.1
     - +5.2
     - scan links, the same as in mode func
   * - hold, ``scan_en`` to SE
     - +56.8
     - +36.9
     - +22.8
     - ``u_idct_row/g_row[3].g_part[3].odd[42]`` (at FF)
   * - setup, ``scan_en`` to clock gate SE
     - +2,311.6
     - +3,016.9
     - +3,339.4
     - ``u_dequant/u_clock_gate/u_icg``
   * - hold, ``scan_en`` to clock gate SE
     - +700.4
     - +521.6
     - +411.4
     - ``u_idct_col/u_clock_gate/u_icg``

In R8, with ``scan_en`` held at 1, setup in mode shift was +4.73 ns at SS,
from ``scan_in[2]``. The flow false-paths the setup of ``scan_en`` and
splits every net at its fanout limit of 48, so the ``scan_en`` net is a
chain of buffers and not a tree: 223 buffers, up to 24 in series, and
2.78 ns from the port to the latest SE pin at SS. That leaves 2.1 ns at
the 100 MHz shift clock, but a shorter budget for ``scan_en`` would need a
buffer tree. Hold on these paths is repaired by the flow against the 30 ps
input hold margin, like the other inputs, and the earliest SE pin is
reached 127 ps after the port at SS.

Scan
----

Every flop is swapped to the kit's ``SDFH`` scan flop of the same drive after
the floorplan, 8,556 flops in run R2. After global placement the flops are
ordered by location into 8 chains of 1,069 or 1,070 flops, from
``scan_in[i]`` to ``scan_out[i]``. The kit's scan flop has only QN, so each
chain inverts. The RAMs are not in the chains. On the final netlist of run
R6, ``make scan-sim`` shifts a pattern through every chain to its
``scan_out``.

Timing ECO
----------

The routed database of the flow is repaired once more against its own
extracted wires, in a flow variant of its own (``make flow-eco``, script
``flow/scripts/eco.tcl``), without changing any wire:

- The routed wires are extracted with the kit's rules in a session of its
  own, which writes no database, and read for both corners. The extraction
  removes the router's patches from the database it runs on: run R6
  extracted inside the ECO session and lost all 204,738 of them, which the
  sign-off then found as routing, DRC and GDS faults.
- Clock trim, before any other change: while a register's late clock
  arrival at the slow or the fast corner is more than ``ECO_SKEW_TARGET``
  (20 ps) after the mean of all registers at that corner, the buffer on that register's clock path
  nearest the root whose registers all arrive at or after the mean changes
  to its SLVT twin (same outline and pin shapes, so no wire changes). The
  tree step balances its branches on estimated wires, and routed, lane 1's
  branch came out late: in run R16 its gate's root buffer drove 14 branch
  buffers over 178 um of wire, the far ones 15 ps after the near ones, and
  the sign-off's port register skew (mode shift takes every register) was
  26.0 ps at FF against the goal of 25. On R16's routed database the trim
  changed two branch buffers of lane 1 (65 and 63 registers) and took the
  latest register from 25.8 to 19.7 ps after the mean in the stage's
  session; setup and hold in that session did not move (+11.8 and +3.7 ps
  after the stage). The trimmed buffers count among the stage's SLVT
  swaps. Up to run R20 the trim read the slow corner only, where the
  latest register then stood 22.5 ps after the mean, while the sign-off
  found 29.1 ps at FF.
- Every cell on a path that misses setup at the slow corner by less than
  10 ps margin changes to the SLVT twin of its master, which has the same
  outline and pin shapes, pass by pass until no such path is left.
  Registers, clock gates, clock and hold buffers and the RAMs keep their
  cells.
- A swap on a path that then holds by less than 1 ps at the fast corner is
  undone.
- The driver of each pin over its slew limit changes to its SLVT twin.
- Where a long wire rather than the driver makes the slew, the loads of
  each net with a pin over 92% of the 320 ps limit (``ECO_SLEW_FLOOR``) at
  either corner change to their RVT twins, whose inputs have about 8% less
  capacitance than SLVT's and 4% less than LVT's, where each has more
  than 20 ps of setup slack (``ECO_SLEW_LOAD_SLACK``); a changed load on a
  path that then falls under the 10 ps setup margin changes back (list in
  ``5_4_eco_loads.txt``). In run R13 one placement buffer's net of 43 pins
  and 143 um of wire gave its far pins 326.9 ps at FF with 10 ps at the
  driver, and sign-off failed on it. The net carries the block's worst
  setup paths (its loads have 14 to 60 ps at SS), so the 60 ps margin of
  the Vt recovery left only 2 loads to change in run R14's first ECO stage;
  in own timing sessions of that netlist and extraction, the loads with
  more than 30, 25 and 20 ps took the worst pin to 320.0, 318.5 and
  316.0 ps. A buffer that splits
  the net would need the net routed again: tried on a copy of R13's
  database, the detailed router went over the whole die and stopped after
  25 minutes with DRT-1231 on a register pin that the change did not touch.
- While SLVT cells are over ``ECO_SLVT_TARGET`` of the cells (9% in
  release 1.1, 24% in release 1.0), those with the most setup slack at SS
  (over 60 ps) change back to their LVT twin; a recovered cell
  on a path that then falls under the setup margin, or that drives a pin
  over its slew limit, returns to SLVT.
- Paths that hold by less than 3 ps at FF get slower cells: each cell that
  drives the path, the launching register included, changes to its next
  slower twin (SLVT to LVT, LVT to RVT) where its setup slack keeps over
  60 ps, and a change that puts a path under the setup margin is undone.
  The repairs before routing aim at 10 ps of hold, and in run R10 the
  routes took 12 ps of it on one scan link, which sign-off failed by 2.1 ps
  at FF (added for run R12; list in ``5_4_eco_hold.txt``).
- Pins whose narrow side is an even multiple of the layer's minimum width
  are narrowed about their centre, where the router's via lands.
- The stock finishing steps (fill, final report, GDS) then run in that
  variant, whose ``6_final`` is the database that sign-off judges.

In run R3 the stage swapped 509 cells for setup and narrowed 295 pin
shapes, and setup at SS went from -34.9 ps to +10.1 ps. In run R6 it swapped
578 cells for setup and 2 slew drivers, and setup went from -23.5 ps to
+1.6 ps; 20 pins of one 102-sink net stayed over the slew limit at FF,
since their driver was already SLVT (run record R6). A buffer step tried on
R3 (run R4) left nets open and is not part of the stage.

The SLVT share must stay under the specification's 25%. It was 23.3% of
124,937 cells in run R3 and 25.1% of 116,437 cells in run R6, before the
recovery step existed; run on R6's routed database, the step returned 1,320
cells to LVT and left 24.00% (``make check-vt-mix``). In run R7 the stage
swapped 475 cells for setup in one pass (-9.8 ps to +11.6 ps), found no
slew miss, and returned 1,032 cells to LVT (24.89% to 24.00%); in the
release run R8 it swapped 507 (-15.3 ps to +10.7 ps) and returned 967
(24.83% to 24.00%).
