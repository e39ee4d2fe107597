R1: first clock tree
====================

The RTL of commit ``8ad13e2`` (back-chain timing changes) was synthesized
(115,706 cells, 14,070 um2), placed on the committed outline without the
post-placement repair step, and given a first clock tree with the hooks of
commit ``e4e9868``. The run was stopped in global routing once the two
faults below were understood. Its placement, tree and routing were not
signed off.

What the tree builder did
-------------------------

The builder found 11 clock gates on the root and put them on a tree of
their own, with the ungated registers on a second tree (``clk_regs``)
delayed to match the gated branches. The RAM clock pins had been taken off
the clock net before the tree, and the hook then hung each RAM on the leaf
net of its nearest register:

.. code-block:: text

   RAM u_raster/g_ram\[0\].u_ram/u_ram clock pin on clknet_leaf_85_u_idct_row\/gated_clk, 8.1 um from its nearest sink
   RAM u_staging/u_ram_word1/u_ram clock pin on clknet_leaf_53_u_dequant\/gated_clk, 7.3 um from its nearest sink

Diagnosis
---------

- The first hook took any leaf net driven by a buffer, and so put four RAMs
  behind the clock gates of the row pass, the column pass, a lane and the
  dequantizer. Those RAMs would miss every access made while that unit's
  gate is shut. The hook now walks the tree from the clock port through
  buffers only (commit ``ec7ecfc``).
- With that fixed, the RAMs sat 25 to 70 um from the leaf nets they were
  hung on. At FF the RAM clock came 45 ps after the leaf buffer with a
  104 ps slew, and one leaf net carrying a RAM reached its register
  (``u_reset/port_rst``) with a 313 ps slew. Hold at that register was
  -115.5 ps and hold repair stopped with RSZ-0064 after 25 buffers. Each RAM
  now has its own ``BUFx12`` beside its clock pin, driven from the net above
  the chosen leaf.
- In the flow ``scan_en`` is free, and its setup paths to the 9,000 scan
  enables were the worst endpoints of the setup repair (-32 ps at
  ``u_dequant/u_clock_gate/u_icg/SE`` after 1,020 s). Sign-off holds
  ``scan_en`` at 0 in mode func and times it at 10 ns in mode shift, so the
  flow's func constraints now make those paths false for setup only.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS
     - setup TNS
     - hold WNS
   * - detailed placement, ideal clock
     - -111.0 ps
     - -17.6 ns
     -
   * - after the tree and repair
     - -32.1 ps
     - -0.06 ns
     - -115.5 ps, -10.8 ns
   * - global route, during repair (stopped)
     - -54.7 ps
     - -5.4 ns
     -

Global routing had no overflow (M2 45%, M3 28%, M4 30% used). The gate-level
bench, the equivalence proof and the structure check of the sign-off command
passed on the netlist after the tree (``signoff run --only
gatesim,equiv,structure``, 20 gate-level runs in 523 s).
