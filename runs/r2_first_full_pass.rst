R2: first full pass to GDS and sign-off
=======================================

The RTL of commit ``8583d40`` (output queue reset) was synthesized (114,429
cells, 13,970 um2 of cells, 53.44% of the committed core with the RAMs) and
taken through every stage with the hooks of commit ``ec7ecfc``: RAM clocks
on their own buffers from the register tree, ``scan_en`` setup left to mode
shift in the flow. Each stage started from the database of the one before.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - cells added
   * - detailed placement, ideal clock
     - -92.3 ps
     - -14.9 ns
     -
     -
   * - clock tree, after setup repair
     - +0.03 ps
     - 0
     -
     - 48 buffers, 538 resized
   * - clock tree, after hold repair and legalisation
     - -14.4 ps
     - -0.058 ns
     - -13.8 ps
     - 9,710 hold buffers
   * - global route, after repair
     - -24.5 ps
     - -0.132 ns
     - +3.5 ps
     - 51 buffers, 479 hold buffers

Global routing had no overflow (M2 44%, M3 28%, M4 29%, M5 7%, M6 12%,
M7 0.4% of capacity used). Detailed routing left 33,583 violations after its
first iteration, most of them end-of-line keep-outs on M2 (13,059), and took
42 minutes for that iteration on 8 threads with a peak of 33 GB.

Logic checks
------------

Detailed routing and fill do not change the netlist, so the logic checks of
the sign-off command ran on the globally routed database while detailed
routing went on (``signoff run --only
lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings
-D final=5_1_grt``):

.. code-block:: text

   PASS  size         2 of 2 items passed, 106 s
   PASS  structure    6 of 6 items passed, 127 s
   PASS  crossings    2 of 2 items passed, 291 s
   PASS  equiv        6 of 6 items passed, 304 s
           note: compared only with scan_en = 0
   PASS  gatesim      20 of 20 items passed, 663 s
   PASS  rtl          7 of 7 items passed, 991 s
           note: not a full proof: 10 of 27137 compare points rest on 20000 random cycles (u_cfl.mean[0], u_cfl.mean[1], u_cfl.mean[2] and 7 more)
   PASS  mutants      2 of 2 items passed, 1004 s
   SIGNOFF PARTIAL royan_crf (not signed off): 11 passed

Lock, design, bench and coverage passed in the same run (17 minutes on
three threads). The ten predictor ``mean`` bits that the proof leaves to
random cycles are the register whose load condition also survives as a
mutant (see the verification notes).
