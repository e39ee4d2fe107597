R9: clock-tree experiments and a trial to global route for release 1.1
=====================================================================

R9 groups the experiments that set the flow of release 1.1 (commit
``8480247``) and one trial of the new RTL (commit ``b55685d``) taken to
global route. None of it reached detailed routing, and the trial's flow
files differed from ``8480247`` in the settings named below, so its figures
are estimates that guided the choice and are not reproducible from a
commit. The databases were on a machine that has since been replaced; the
figures are those written down from the runs' logs and reports at the time.

All figures are at SS with OCV on the placement or global-route estimate,
with the sign-off's default activity for power, unless a line says
otherwise.

Tree experiments on R8's placement
----------------------------------

Each experiment rebuilt the clock tree on R8's placed database
(``3_place.odb`` of commit ``02540fc``) with the settings named and read
register skew, the port registers' deviation from the register mean, the
clock network's power and the hold cells that the tree step's repair
inserted. R8's own tree step gave 80.5 ps of skew, a port deviation of
48.8 ps, 10.2 mW in the clock group, 1,633 hold cells and 802 dummy loads.

.. list-table::
   :header-rows: 1

   * - experiment
     - settings
     - skew (ps)
     - port deviation (ps)
     - clock group (mW)
     - hold cells
   * - E1
     - no dummy loads, cluster size 30, diameter 60
     - 144.8
     -
     - 5.29
     -
   * - E2
     - no dummy loads
     - 88.2
     -
     - 9.03
     - 1,488
   * - E3
     - E1 and the branch and sink balance scripts
     - 65.7
     -
     - 5.38
     -
   * - E5
     - BUFx6f leaves, BUFx12 root, no dummy loads
     - 86.8
     - 37.9
     - 6.78
     - 1,570
   * - E6
     - E5 and the branch and sink balance scripts
     - 55.7
     - 18.9
     - 7.01
     - 1,479

E6's Vt recovery after the tree (cells with more than the floor of setup
slack back from SLVT to LVT) took the SLVT share from 24.1% to 7.8%. E6 was
taken into the flow: ``CTS_ARGS`` in ``flow/config.mk`` and
``flow/scripts/domain_balance.tcl``, ``sink_balance.tcl`` and
``ram_clock.tcl`` in the tree step.

Trial to global route
---------------------

RTL of ``b55685d`` (segment-buffer write controls a cycle ahead), flow as
E6, but without the gated-branch balance (``domain_balance.tcl``), with a
sink band of 20 ps, a port band of 12 ps, inputs 15 ps early, a repair
margin of 30 ps and a Vt floor of 35 ps.

Tree step: setup +24.8 ps, 1,576 hold buffers, Vt recovery from 23.4% to
6.45% SLVT (19,104 cells to LVT), register skew 70.1 ps on the estimate
(the gated branches' means from 438 to 470 ps, lanes 2 and 3 late), port
deviation 30.6 ps.

Global route: overflow 0, setup +16.9 ps (R8: -1.85 ps), 1,701 Vt swaps and
132 hold buffers in the repair, SLVT share 8.6%, 1,708 hold cells in all
(950 of them on input-port paths; R8: 992 of 1,760). Port hold with the
budgets' reference register chosen as the sign-off chooses it: +40.2 ps at
FF and +106 ps at SS. The clock group drew 7.23 mW against R8's 10.2 mW on
the same estimate.

The input hold of +40.2 ps at FF is the flow's repair aim of 10 ps plus the
30 ps input margin: with the new tree the flow's reference choice and the
sign-off's no longer differ, so the margin was cut to 10 ps in
``8480247`` (doc/floorplan.rst, "Input hold margin in the flow").

Branch balance on the trial's tree database
-------------------------------------------

Two versions of the gated-branch balance were run by hand on the trial's
``4_cts.odb`` and read on the placement estimate:

- balance to the branches' mean with the sink band of 20 ps and port band of
  12 ps: skew 55.4 ps, port deviation 25.8 ps;
- a fixed target with removal of delay buffers, band 15 ps and port band
  10 ps: skew 69.8 ps, since the many moves overloaded leaf buffers.

The first is in ``8480247``. On these figures a register skew of 50 ps at
SS and 1,000 hold cells were not expected to be met by the release run;
the release run decides.
