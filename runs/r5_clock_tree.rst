R5: clock tree by design, repair margins, rebuilt from synthesis
================================================================

R5 is the first run of the frozen RTL (commit ``8583d40``) rebuilt from
synthesis with the flow of commits ``ae94fef`` to ``bc0303f``: pins drawn
0.024 um across from the floorplan on, slew and load repaired with a 15%
margin, and a clock tree shaped before and after the tree builder. It
answers the review findings on clock balance, RAM clock arrival, buffers on
clock nets, slew at SS and setup margin (findings 1 to 5 of the closure
work). It ran in ``build/flow`` at 8 threads::

   make flow-synth                 # then the placement stages of ORFS
   make flow-grt                   # tree and global route, judged here
   make flow-route flow-final      # detailed route, ECO stage, GDS

Synthesis gave the same netlist as R2's, byte for byte.

What changed, and why
---------------------

Tree builder settings. R2's tree fed the registers on clock leaf 33, at
x = 37 um, from a level-4 tap at x = 184 um, through a buffer that the
builder's own clock-net repair added on the 150 um wire (``wire16579``,
``BUFx12f_ASAP7_75t_SL``). Those leaves came 60 to 70 ps after the mean in a
tree-only trial on R2's placement. The builder splits each region so that
either side takes at most 60% of its sinks, so where one side holds more,
clusters are sent to taps on the other side. R5
builds with a limit of 75% and a buffer every 50 um. In the same trial on
R2's placement this removed the repair buffer (no ``RSZ-0047`` line) and
cut the register skew from 118.8 to 84.7 ps on the placement estimate.
``-balance_levels`` alone left the tree unchanged.

After the tree (``flow/scripts/cts_post.tcl``):

- One register that the builder had hung on a net that also drives tree
  buffers moved to the nearest leaf of its clock gate.
- Each RAM clock is set from its slacks (floorplan notes, RAM clock
  arrival). The tree step logs, for example::

     RAM u_staging/u_ram_word0/u_ram: read setup -57.1, write setup 180.6, write hold -52.5 ps;
       clock 456.4 ps, target 337.5 ps, level 2 of 3 (456.4/379.3/365.1 ps), from clknet_1_0_0_clk_regs
     RAM u_raster/g_ram\[0\].u_ram/u_ram: read setup 315.1, write setup -124.9, write hold -5.2 ps;
       clock 426.2 ps, target 411.1 ps, level 0 of 3 (426.2/444.6/440.4 ps), from clknet_4_13_0_clk_regs

- The scan chains were reordered by leaf: 917 to 959 of the about 1,069
  links of each chain now stay inside one leaf net.
- 1,020 clock nets and 1,821 tree cells were marked ``dont_touch``. No
  repair after the tree changed a clock net or a tree cell.

Repair margins. Slew and load are repaired to 15% under their limits
(floorplan notes, repair margins). At global route this repaired 11 nets
with 19 buffers, where R2's repair found none.

At the tree and at global route
-------------------------------

Both runs as the flow's own logs and reports give them: timing with both
corners loaded, on placement estimates after the tree step and on the
global routes after the global-route step.

.. list-table::
   :header-rows: 1

   * - item
     - R2
     - R5
   * - hold buffers added in the tree step
     - 9,710
     - 795
   * - hold buffers added at global route
     - 479
     - 279
   * - setup WNS / TNS after the tree step (ps)
     - -14.4 / -58.4
     - -5.9 / -20.9
   * - hold WNS after the tree step (ps)
     - -13.8
     - -3.8
   * - setup WNS / TNS at global route (ps)
     - -24.5 / -131.8
     - -7.4 / -17.7
   * - global-route overflow
     - 0
     - 0
   * - global-route wire length (um)
     - 832,667
     - 833,310
   * - cells after global route
     - 124,937
     - 116,437

Register arrival at SS on the database after the tree step
(``make report-clock-tree`` with ``OWN_ODB`` set to ``4_cts.odb``, placement
estimate with clock wires as M5):

.. list-table::
   :header-rows: 1

   * - item (ps)
     - R2
     - R5
   * - register late arrival min / mean / max
     - 384.4 / 423.9 / 503.1
     - 380.5 / 421.8 / 473.3
   * - register skew
     - 118.7
     - 92.8
   * - RAM late arrival min to max
     - 442.7 to 505.3
     - 308.0 to 476.1

Hold buffers fell by 92% in the tree step. In R2, 2,496 of the 4,536 hold
buffers left in the final netlist drove a scan input directly and 1,758
drove another hold buffer, so scan links carried most of the hold repair.
R5 orders the chains by leaf and has less skew, and this run does not
separate the two effects.

Register skew stays far from the 40 ps aimed at. On R5's placement the
ungated registers come 25 to 40 ps after the gated ones (mean 443.7 ps
against 400.9 to 428.0 ps). In a trial of the tree step alone on R5's
placement (tree builder and stray sinks, no RAM buffers, no repair, SS
only, placement estimate) they were level with them at 412.8 ps, with
68.3 ps of register skew. The RAM buffers, placed beside the RAM pins, hang
40 to 80 um of wire on nets high in the ungated tree, one of them on the
tree's root net.

A second trial placed each RAM buffer beside the tree buffer that drives
its net instead, so that the long wire hangs on the RAM's own buffer. With
the same RAM choices, the ungated mean was 415.1 ps and the register skew
67.4 ps (380.5 to 447.9 ps). Run without a legalisation step between the
RAM hook-up and the final one, the same change put the ungated registers
40 ps early, so the result depends on how the legaliser resolves the
buffer's overlap with the tree buffer. That change is not in the flow: it
has not been routed, and R5 is the run that the flow of this commit
reproduces.

Detailed route: not reached
---------------------------

R5's detailed route was started on the global-route database above and was
still in its repair passes (33,119 violations after the first pass, against
R2's 33,583) when its session ended; the stop ended the run, and its
working folder did not survive. R5 therefore has no routed figures. The
release run R6 rebuilds the same flow from synthesis on a clean checkout;
its routed clock tree, timing and sign-off are in its own record.
