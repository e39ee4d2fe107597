Runs
====

Every run is at full size (four lanes, eight RAMs). Timing is at the SS
corner, 943 ps, 28 ps setup uncertainty, 5% derates (10% on the RAMs), with
ideal clocks and placement parasitics unless a row says otherwise. Hold is
at the FF corner. Area is standard-cell area without the RAMs.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - S1
     - synthesis, first RTL
     - 
     - 
     - 
     - 
     - 
     - 109,590
     - 12,888
     - 
   * - P1
     - detailed placement
     - -230.5
     - -159.5
     - 0 (met)
     - not routed
     - not run
     - 132,693
     - 15,719
     - :doc:`p1_first_placement`
   * - S2
     - synthesis of reworked dequantizer, no wires
     - -31.1
     - -0.54
     - 
     - 
     - 
     - 120,834
     - 14,197
     - :doc:`s2_abc_target`
   * - P2
     - detailed placement of S2
     - -195.9
     - -135.8
     - 
     - not routed
     - not run
     - 
     - 
     - :doc:`s2_abc_target`
   * - P2R
     - P2 with setup repair on placement parasitics
     - -95.1
     - -97.5
     - 
     - not routed
     - not run
     - 
     - 
     - :doc:`s2_abc_target`
   * - S3
     - synthesis of ``bc8fb59``, four lanes
     - 
     - 
     - 
     - 
     - 
     - 121,748
     - 14,583
     - :doc:`p3_placement_after_rtl_fixes`
   * - S3-5
     - synthesis of ``bc8fb59`` with ``CRF_LANES=5``
     - 
     - 
     - 
     - 
     - 
     - 126,394
     - 15,134
     - 
   * - P3
     - placement and setup repair of S3, pins west
     - -4.6
     - -0.052
     - 0 (met)
     - not routed
     - not run
     - 120,223
     - 15,319
     - :doc:`p3_placement_after_rtl_fixes`
   * - P4
     - as P3, staging pins east
     - -5.8
     - -0.048
     - 0 (met)
     - not routed
     - not run
     - 120,974
     - 15,390
     - :doc:`p3_placement_after_rtl_fixes`
   * - S4
     - synthesis of ``8ad13e2`` (back-chain timing)
     - 
     - 
     - 
     - 
     - 
     - 115,706
     - 14,070
     - 
   * - R1
     - clock tree of S4, stopped in global route
     - -54.7 (global route, in repair)
     - -5.4
     - -115.5
     - 0
     - not run
     - 
     - 
     - :doc:`r1_first_clock_tree`
   * - R2
     - GDS of ``8583d40``, sign-off timing, extracted
     - -34.9
     - -0.917
     - +2.2
     - 0
     - router 0; deck: 186 markers (M4.W.3, pins)
     - 124,937
     - 15,682
     - :doc:`r2_first_full_pass`
   * - R3
     - timing ECO on R2 (SLVT swaps, pins narrowed), GDS, full sign-off
     - +10.1
     - 0
     - +2.2
     - 0
     - router 0; deck 0 (87 of 435 windows)
     - 124,937
     - 15,571 (sign-off figure)
     - :doc:`r3_timing_eco`
   * - R4
     - slew buffers on R3, 3 nets rerouted; left 3 nets open (clk among them)
     - +7.4
     - 0
     - +2.2
     - 0
     - router 0; LVS: 3 opens
     - 124,939
     - 
     - :doc:`r3_timing_eco`
   * - R5
     - rebuild of ``8583d40`` from synthesis with the flow of ``bc0303f``: designed tree, RAM clocks from slack, 15% repair margins; global route reached, detailed route cut by the end of its session
     - -7.4 (global route, flow's own timing, both corners)
     - -0.018
     - -3.8 (after the tree step, before global-route repair)
     - 0
     - not reached
     - 116,437
     - 
     - :doc:`r5_clock_tree`
   * - R6
     - clean ``make signoff`` of ``1b26aff`` (flow of R5), GDS, full sign-off: FAIL (routing, drc, lvs lost the router's patches in the ECO stage; slew at FF)
     - +1.6 (sign-off)
     - 0
     - +0.8
     - 0
     - router 0; sign-off routing check 42,106; deck 36,953 markers
     - 116,437
     - 14,964 (sign-off figure)
     - :doc:`r6_release`
   * - R6b
     - R6's routed database through the ECO stage of ``0363d3e`` (own extraction session, SLVT recovery), GDS, full sign-off: FAIL on slew at FF only
     - +1.6 (sign-off)
     - 0
     - +0.8
     - 0
     - router 0; sign-off routing 0; deck 0 (87 of 435 windows)
     - 116,437
     - 
     - :doc:`r6_release`
   * - R7
     - clean ``make signoff`` of ``0363d3e`` (fanout limit, ECO extraction in its own session, SLVT recovery), GDS, full sign-off: FAIL on hold of input-port paths only
     - +11.6 (sign-off)
     - 0
     - -15.8 at FF (104 endpoints), -21.3 at SS
     - 0
     - router 0; sign-off routing 0; deck 0 (87 of 435 windows)
     - 116,048
     - 14,918 (sign-off figure)
     - :doc:`r7_rebuild`
   * - R8
     - clean ``make signoff`` of ``02540fc`` (30 ps input hold margin in the flow's constraints), GDS, full sign-off: PASS (28 checks); ``--release`` on its database: PASS (29 checks); release 1.0
     - +10.7 (sign-off)
     - 0
     - +5.2 at FF; input ports +20.6 at FF, +60.9 at SS
     - 0
     - router 0; sign-off routing 0; deck 0 (87 of 435 windows)
     - 116,450
     - 14,947 (sign-off figure)
     - :doc:`r8_release`
   * - R9
     - tree experiments E1 to E6 on R8's placement, and a trial of ``b55685d`` with a draft of ``8480247``'s flow to global route (not routed; figures on the estimates)
     - +16.9 (global route)
     - 
     - 
     - 0
     - not run
     - 
     - 
     - :doc:`r9_trial`
   * - R10
     - clean ``make signoff`` of ``8480247`` (release 1.1's RTL and tree), GDS, full sign-off: FAIL on hold (-2.1 ps at FF, one scan link), clock-pin slew at TT (four overfilled leaves) and the port-skew goal (30.4 ps, mode shift)
     - +11.3 (sign-off; routed base +11.3)
     - 0
     - -2.1 at FF
     - 0
     - router 0; sign-off routing 0; deck 0 (87 of 435 windows)
     - 114,329
     - 14,666 (sign-off figure)
     - :doc:`r10_candidate`
   * - R11
     - R10's synthesis and placement, tree step and global route with the branch balance fixed and delay cells for hold (stopped before detailed routing)
     - +15.5 (global route)
     - 
     - 
     - 0
     - not run
     - 
     - 
     - :doc:`r10_candidate`
   * - R12
     - main's flow (``9c8a335``) from the tree step on R10's synthesis and placement: leaf split, fixed branch balance, delay cells for hold, ECO hold fix; GDS, full sign-off: FAIL on clock-pin slew at TT (14 pins, up to 64.4 ps) and the port-skew goal (31.1 ps); OPEN with tb/pending
     - +12.4 (sign-off; routed base -3.0)
     - 0
     - +4.1 at FF
     - 0
     - router 0; sign-off routing 0; deck 0 (87 of 435 windows)
     - 113,538
     - 14,628 (sign-off figure)
     - :doc:`r12_candidate`
   * - R13
     - clean ``make signoff`` of ``af8bc09`` (measured branch and group chains, gate feed buffers, branch split); GDS, full sign-off: FAIL on electrical alone (7 pins of one net at 326.9 ps of slew at FF, limit 320); the other 26 checks and the nine goals pass
     - +14.1 (sign-off; routed base +12.3)
     - 0
     - +8.3 at FF
     - 0
     - router 0; sign-off routing 0; deck 0 (87 of 435 windows)
     - 113,863
     - 14,664 (sign-off figure)
     - :doc:`r13_release`
   * - R14
     - clean clone of ``2c5bc7d`` to detailed route, moved to ``be5fa28`` for the ECO stage (loads of the wire-limited net to RVT), final stage, own checks and full sign-off: SIGNOFF PASS, 27 checks, nine goals; hand-off check fails 13 model rows
     - +10.2 (sign-off; routed base +12.3)
     - 0
     - +8.3 at FF
     - 0
     - router 0; sign-off routing 0; deck 0 (87 of 435 windows)
     - 113,863
     - 14,664 (sign-off figure)
     - :doc:`r14_release`
   * - R15
     - clean ``make signoff`` of ``bb406a1``, one commit from an empty build folder: SIGNOFF PASS, 27 checks, nine goals, every figure equal to R14's; cause of the hand-off model rows traced to the ``clk`` port's 200 um load
     - +10.2 (sign-off; routed base +12.3)
     - 0
     - +8.3 at FF
     - 0
     - router 0; sign-off routing 0; deck 0 (87 of 435 windows)
     - 113,863
     - 14,664 (sign-off figure)
     - :doc:`r15_release`
   * - R16
     - clean ``make signoff`` of ``0f42e5b`` (clock input buffer beside the ``clk`` pin): routed base +5.6 ps, 15 ECO swaps, own checks pass; sign-off stopped by the session's end after 22 checks passed and grid failed (the buffer's supply pins on no net, fixed in ``0d48a99``); port register skew 26.0 ps at FF against the goal of 25 (``--only clocks``); the ECO clock trim of ``928dfe9`` on its routed base took it to 22.8 ps; hand-off check 54 of 54 with ``454297b``
     - +11.8 (sign-off tables)
     - 0
     - +3.7 at FF
     - 0
     - router 0; sign-off routing 0; DRC not run
     - 113,754
     - 
     - :doc:`r16_candidate`
   * - R17
     - clean clone of ``0d48a99`` (clock input buffer's supply pins connected) to detailed route, moved to ``20bd15c`` for the ECO stage (clock trim: 2 lane 1 branch buffers to SLVT), final stage, own checks and full sign-off: SIGNOFF PASS, 27 checks, nine goals; port register skew 22.8 ps, register skew 33.9 ps at SS; ``--release`` 28 checks; hand-off check 54 of 54; not one clean run of one commit
     - +11.8 (sign-off; routed base +5.6)
     - 0
     - +3.7 at FF
     - 0
     - router 0; sign-off routing 0; deck 0 (87 of 435 windows)
     - 113,754
     - 14,655 (sign-off figure)
     - :doc:`r17_candidate`
   * - R18
     - clean ``make signoff`` of ``af487ab``, one commit from an empty build folder: SIGNOFF PASS, 27 checks, nine goals, every figure and path report equal to R17's; ``--release`` from the project's checkout PASS, 29 checks (lock 3 of 3, record 19 of 19); hand-off check 54 of 54; release 1.1
     - +11.8 (sign-off; routed base +5.6)
     - 0
     - +3.7 at FF
     - 0
     - router 0; sign-off routing 0; deck 0 (87 of 435 windows)
     - 113,754
     - 14,655 (sign-off figure)
     - :doc:`r18_release`
   * - R19
     - clean ``make signoff`` of ``c2f1088`` (RTL: W = 8 throughput, withdrawn beat in reset), one commit from an empty build folder: SIGNOFF PASS, 27 checks, nine goals; own check-floorplan failed on utilization 52.96% (listed miss from ``dbaf7e0``); release 1.2
     - +19.3 (sign-off; routed base +2.8)
     - 0
     - +6.0 at FF
     - 0
     - router 0; sign-off routing 0; deck 0 (87 of 435 windows)
     - 112,839
     - 14,576 (sign-off figure)
     - :doc:`r19_release`
   * - R20
     - clean ``make signoff`` of ``19e2f91`` (RTL: a terminating beat counts every drain before the previous segment's), one commit from an empty build folder: SIGNOFF FAIL on one goal (port register skew 29.1 ps, goal 25 ps); 26 checks pass; own check-floorplan failed on its stale listed miss (utilization 53.12% passes), passes with the listing removed (``c18b573``); release 1.3
     - +13.4 (sign-off; routed base +17.2)
     - 0
     - +4.6 at FF
     - 0
     - router 0; sign-off routing 0; deck 0 (87 of 435 windows)
     - 112,833
     - 14,594 (sign-off figure)
     - :doc:`r20_release`
   * - R21
     - ``make signoff`` of ``8be6630`` (tree step: a stray register far from every leaf gets its own leaf buffer; ECO clock trim at both corners), from a copy of R20's build folder, whose synthesis, floorplan and placement the stage digests kept: SIGNOFF PASS, 27 checks, nine goals (port register skew 15.7 ps); release 1.3
     - +11.9 (sign-off; routed base +8.2)
     - 0
     - +3.5 at FF
     - 0
     - router 0; sign-off routing 0; deck 0 (87 of 435 windows)
     - 112,837
     - 14,595 (sign-off figure)
     - :doc:`r21_release`

Cells at the two lane counts (S3 and S3-5) are 2.4 and 2.5 times the
planned 50,000. Four lanes come nearest and are kept. Nearly all of the
difference to the estimate is in the back chain (dequantizer, both transform
passes and the predictor at 85,352 cells together, the row pass alone 37,870), whose 32-wide
arithmetic runs on every block in one cycle per stage. The lanes are
about 4,700 cells each, as planned.
