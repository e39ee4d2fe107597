S2: ABC target of 600 ps
========================

Two syntheses timed on the synthesized netlist without wires at the SS
corner (943 ps, 28 ps uncertainty, 5% derate), one with ABC given the real
period (the netlist of run P1) and one with ABC given 600 ps. They are not of
the same RTL: the dequantizer was reworked between them, so part of its gain
may come from the RTL.

.. list-table::
   :header-rows: 1

   * - ABC target
     - cells
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - worst dequantizer
     - worst row pass
   * - 943 ps
     - 116,128
     - -119.2
     - -45,884
     - 553
     - -119.2
     - -31.8
   * - 600 ps
     - 120,834
     - -31.1
     - -540
     - 81
     - -6.8
     - -31.1

The second synthesis came out 7% larger and cleared most of the
dequantizer's misses. The gain was first put down to the ABC target, but a
later comparison showed that the target does nothing in this flow: the stock
ABC script has no delay-target placeholder, and the dequantizer synthesized
alone gave the same netlist at 400, 600 and 900 ps. The gain therefore comes
from the reworked dequantizer RTL. The setting stays in ``flow/config.mk``
with that note, and it has no shown effect.

The same netlist taken through placement (run P2) read -195.9 ps WNS and
-135.8 ns TNS with placement parasitics, against -22.4 ps without them, so
wires cost about 170 ps on the transform paths.
