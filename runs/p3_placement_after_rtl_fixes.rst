P3 and P4: placement after the transform fixes
==============================================

The RTL of commit ``bc8fb59`` (scale kept beside the staging RAM,
carry-save row stage, CfL parameters decoded a cycle ahead) was synthesized
(121,748 cells, 14,583 um2) and placed on the
outline of run P1 (core 280.80 x 139.32 um, so 56.0% at the start instead
of 54%). Placement now ends with a setup repair on placement parasitics.

P3 keeps the staging RAMs' pins facing west, toward the lanes. P4 turned them
east, toward the transform, because the layout of P1 showed the dequantizer
west of the RAMs and the row pass split around them. Both came out the same
within a picosecond, so the plan's west-facing floorplan stays.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - after detailed placement
     - after setup repair
     - failing endpoints
     - SLVT share
     - cells
   * - P3, pins west
     - -84.9 ps, -15.5 ns
     - -4.6 ps, -0.052 ns
     - 21 (column pass 19, segment buffer 2)
     - 21.7%
     - 120,223
   * - P4, pins east
     - -73.3 ps, -18.7 ns
     - -5.8 ps, -0.048 ns
     - 44 (column pass 37, lanes 7)
     - 21.5%
     - 120,974

From P3's report (``runs/excerpts/p3_path_groups.rpt``):

.. code-block:: text

   === lane 0 loop: slack 334.3 ps
   === lane 1 loop: slack 336.5 ps
   === lane 2 loop: slack 323.8 ps
   === lane 3 loop: slack 369.6 ps
   === staging read to dequantizer: slack 22.3 ps
   === segment buffer read to output: slack 362.3 ps

Against P1 the worst slack moved from -230.5 ps to -4.6 ps and the failing
endpoints from 1,636 to 21. Hold at the FF corner is met, on ideal clocks.
The lane loop has over 320 ps of slack in every lane, so it needs no SLVT on
its own account.

Open after these runs
---------------------

- The remaining misses sit in the column pass, within 5 ps. They are left
  for the timing repair after the clock tree.
- The committed outline was resized afterwards to 285.12 x 141.48 um, which
  gives this netlist 54.31% at the start. That outline has not been placed
  with timing yet; CI places it without timing.
- Clock tree, routing, hold after the tree, IR drop and the sign-off run
  were not run.
