P1: first placement at 943 ps
=============================

The first full-size synthesis was taken through floorplan, timing-driven
global placement and detailed placement at the real clock, with scan flops
and clock gates in, at the SS corner with 5% derates and 28 ps uncertainty,
on ideal clocks and placement parasitics.

Result
------

From ``3_detailed_place.rpt`` and the placement report:

.. code-block:: text

   tns max -159528.39
   wns max -230.53
   Startpoint: u_staging/u_ram_word0/u_ram
   Endpoint: u_dequant/out_coef[70]$_SDFF_PN1_
   239.80  239.80 ^ u_staging/u_ram_word0/u_ram/rd_out[224] (fakeram7_64x256)
    72.67  430.86 ^ u_dequant/_21807_/Y (AND2x2_ASAP7_75t_SL)
                 1117.21   data arrival time
                 -230.53   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - group
     - worst slack (ps)
     - failing endpoints
   * - lane loop (to the offset register)
     - +260.5
     - 0
   * - lanes to staging buses
     - +209.5
     - 0
   * - staging read to dequantizer
     - -230.5
     - 512
   * - row pass
     - -192.2
     - 639
   * - column pass
     - -114.9
     - 160
   * - predictor
     - -95.7
     - 323
   * - segment-buffer read to output
     - +357.1
     - 0

Diagnosis
---------

- The staging read path starts with the RAM's 240 ps clock-to-output, and
  the scale bits then fan out through a buffer tree to all 32 multipliers
  (320 ps before the first partial product).
- The adders of the dequantizer and of the first row-pass stage were mapped
  as long carry chains. ABC was given the 943 ps period, and sees neither the
  RAM's clock-to-output nor wires, derates and uncertainty, so it traded those
  adders for area.
- The lanes, the buses into staging and the segment-buffer read all have
  margin. The lane loop is 11 cells deep.

Fixes that followed
-------------------

- ABC target set to 600 ps (run S2). It turned out to have no effect on the
  netlist (see S2); the gain came from the RTL.
- RTL: the scale of each staged block kept in a side register so that its
  fan-out happens during the RAM access; the row pass keeps its first-stage
  sums in carry-save form; the predictor receives its CfL parameters
  decoded a cycle early.

Not checked in this run: clock tree, hold after the tree, routing, IR drop.
