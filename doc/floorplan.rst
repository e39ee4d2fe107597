Floorplan, power and clock plan
===============================

The floorplan follows the data flow from west to east: input and lanes in
the west third, staging RAMs and the transform in the middle third, the
segment buffer and the output stage in the east third. The scripts in
``flow/scripts`` find every macro, port and net by query, so they do not
depend on instance numbering.

Outline
-------

The core is sized from synthesis at 54% starting utilization:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells after synthesis, four lanes
     - 14,583 um2
   * - RAMs, 2 x 33.25 x 46.8 + 6 x 16.72 x 42.0
     - 7,326 um2
   * - core needed at 54%
     - 40,571 um2
   * - core, 524 rows by 2,640 sites
     - 285.12 x 141.48 um (40,339 um2, 2.015:1, 54.31%)
   * - die, 3.24 um (12 rows) around the core
     - 291.60 x 147.96 um

The core height is a number of rows that is 4 modulo 8, which puts every RAM
pin on an M4 track in both orientations. The core width is a multiple of
0.108 um. The outline is fixed from RTL freeze on. Swapping the flops to scan
flops and the repairs of placement add about 5% of cell area on top.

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
minimum width (M4.W.3, M5.W.3); run R2 drew its pins 0.048 um across and the
DRC deck flagged them, so the ECO stage narrows such pins on a database
drawn before the change.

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
for each rail and to feed it at every crossing with our M7 straps. Static IR
drop is judged by the sign-off command with the RAMs at 1.5 mW (256x64) and
2.0 mW (64x256), against 3% of the supply on each rail. It has not been run
yet.

Clocks
------

There is one clock, ``clk``, entering at the south edge. Each lane, the
transform, the predictor and the raster logic have their own clock gate
(``ICGx1_ASAP7_75t_L``, test enable on ``scan_en``). The tree is built after
detailed placement by the flow's tree builder with these choices
(``flow/scripts/cts_pre.tcl`` and ``cts_post.tcl``):

- ``BUFx12_ASAP7_75t_L`` only, so the tree is LVT and every stage has the
  same drive.
- Clock wires estimated on M5 (19 ohm/um) instead of the platform's clock
  average (51 ohm/um), and routed on M4 to M7.
- The RAM clock pins are taken off the clock net before the tree is built,
  because the builder would otherwise put them on a macro tree of their own
  that is clocked well before the registers. After the tree each RAM gets
  its own ``BUFx12`` beside its clock pin, driven from the tree net above the
  leaf of the nearest register that is not behind a clock gate. The RAM is
  then clocked in every cycle, like a leaf of the register tree.
- The constraints are read again once the tree exists, so that port budgets
  count from the registers' mean clock arrival, and setup and hold are
  repaired with the built clocks at the SS and FF corners, hold with a
  10 ps margin.

The clock gates sit above their own subtrees, so a gate's clock pin is
earlier than the registers by the depth of its subtree. Its enable path
loses that time, which repair covers.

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
     - ``scan_en`` = 0 at sign-off; free in the flow so shift paths get hold
       repair
   * - ``shift``
     - ``flow/constraints/shift.sdc``
     - 10 ns
     - ``scan_en`` = 1

Both modes use 28 ps of setup and 8 ps of hold uncertainty, 5% derates on
cells and nets, and 10% on the RAMs, whose only view is typical. Port
budgets count from the mean clock arrival: 424 ps on the west stream and
``rst_n``, 377 ps on the east stream. The scan ports take half the shift
period. There is no multicycle or false path. The parse-lane loop is a
single-cycle path.

Scan
----

Every flop is swapped to the kit's ``SDFH`` scan flop of the same drive after
the floorplan. After global placement the flops are ordered by location into
8 chains of equal length, from ``scan_in[i]`` to ``scan_out[i]``. The kit's
scan flop has only QN, so each chain inverts. The RAMs are not in the
chains.

Timing ECO
----------

The routed database of the flow is repaired once more against its own
extracted wires, in a flow variant of its own (``make flow-eco``, script
``flow/scripts/eco.tcl``), without changing any wire:

- The routed wires are extracted with the kit's rules and read for both
  corners.
- Every cell on a path that misses setup at the slow corner by less than
  10 ps margin changes to the SLVT twin of its master, which has the same
  outline and pin shapes, pass by pass until no such path is left.
  Registers, clock gates, clock and hold buffers and the RAMs keep their
  cells.
- A swap on a path that then holds by less than 1 ps at the fast corner is
  undone.
- The driver of each pin over its slew limit changes to its SLVT twin.
- Pins whose narrow side is an even multiple of the layer's minimum width
  are narrowed about their centre, where the router's via lands.
- The stock finishing steps (fill, final report, GDS) then run in that
  variant, whose ``6_final`` is the signed-off database.

The SLVT share stays under the specification's 25% (``make check-vt-mix``).
