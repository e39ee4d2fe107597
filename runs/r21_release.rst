R21: release 1.3
================

R21 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clone of
commit ``8be6630``, whose build folder started as a copy of R20's. The
flow's stage digests kept synthesis, floorplan and placement, which read
no file that changed since R20's ``19e2f91``, and redid the tree step and
every stage after it. It started at 06:40 UTC and ended in SIGNOFF PASS at
11:12 UTC. The machine also ran CI twice (niced), a few own reports on
the tree step's database and, from the final database on, the hand-off
views. Stage times: tree step 31 minutes, global route 29, detailed route
2 h 13 min (peak 35.7 GB), ECO and final stages about 20, own checks and
sign-off 47.

A first start at ``710b633`` stopped in the tree step's hook, because
the counter that names the new leaf buffers was read before it was set
(``8be6630`` sets it).

Cause of R20's port register skew
---------------------------------

R20's port register skew goal failed on one register. At FF the sign-off
put ``u_reset/port_rst`` 29.1 ps after the mean register arrival, and the
next register 13.5 ps after it. The same register gave the worst
clock-pin slew (58.9 ps at TT, limit 60). The tree builder hung it on a
net that also drives tree buffers, and the tree step's stray-sink move
put it on the nearest ungated leaf, 94.3 um away:

::

  Register u_reset/port_rst$_DFF_P_ moved from clknet_4_8__leaf_clk_regs to leaf net clknet_leaf_92_clk_regs, 94.3 um away

On R20's final database at FF its leaf wire took 17.9 ps and gave 55.8 ps
of slew at the pin. The ECO stage's clock trim read the slow corner only,
swapped that leaf buffer to SLVT (22.5 ps after the mean at SS) and then
found nothing left to trim.

Two changes, both in ``710b633`` and ``8be6630``:

- A stray register whose nearest leaf's centre is more than 20 um away
  gets a copy of that leaf's buffer beside it, on the net that it hung on
  (``clkstray_0`` in R21).
- The ECO stage's clock trim reads the late arrival at both corners, each
  against its own corner's mean. On R20's routed database it read
  ``u_reset/port_rst`` at +33.0 ps at FF before the swap and +29.9 ps
  after it, where the slow-only trim had stopped at +22.5 ps.

Flow
----

Synthesis, floorplan and placement are R20's (netlist MD5 ``9255f05d``,
112,884 cells). The tree step's log:

::

  Register u_reset/port_rst$_DFF_P_ on clknet_4_8__leaf_clk_regs: nearest leaf net clknet_leaf_92_clk_regs 94.3 um away, leaf buffer clkstray_0 (BUFx6f_ASAP7_75t_L) beside it
  Register lane\[1\].u_lane/word0\[22\]$_DFFE_PP_ moved from clknet_3_7_0_lane\[1\].u_lane\/gated_clk to leaf net clknet_leaf_44_lane\[1\].u_lane\/gated_clk, 4.6 um away
  Moved 2 registers off nets that drive tree buffers, 1 of them to leaf buffers of their own

On the tree step's database, with placement estimates, ``u_reset/port_rst``
arrived 7.5 ps after the mean at FF and 0.8 ps before it at SS, and every
register lay within 13.8 ps (FF) and 16.2 ps (SS) of the mean. Tree step
+21.71 ps (R20 +25.02); global route +12.02 ps with no overflow (R20
+19.41); routed base +8.2 ps at SS (R20 +17.2). Detailed route: 31,682
violations after the first pass, 4,370 and 3,025 after the next two, 0 at
the end. The ECO stage:

::

  ECO clock trim round 1: register mean 383.5 ps slow, 231.6 ps fast; latest 405.3 ps (+21.8) at u_raster/filled\[1\]$_SDFFE_PP0P_, slow
  ECO clock trim: clkdelay_108_1 to BUFx2_ASAP7_75t_SL, 229 registers
  ECO clock trim round 2: register mean 383.2 ps slow, 231.5 ps fast; latest 245.9 ps (+14.4) at u_raster/filled\[1\]$_SDFFE_PP0P_, fast
  ECO setup pass 1: 0 endpoints under 10 ps, 0 cells to SLVT
  ECO SLVT recovery: 0 cells to LVT; share 9046 of 112837 cells, 8.02%
  ECO: 1 cells swapped to SLVT in all

The final GDS has MD5 ``c5b63f19``.

Own checks
----------

All eight pass on the final database: ``check-floorplan`` (utilization at
floorplan 53.12%), ``reset-x``, ``scan-sim`` (8 chains, two of 1,081 and
six of 1,080 flops, 8,642 in all), ``check-vt-mix`` (SLVT 8.0% of 112,837
cells), ``report-clock-tree`` (register skew 33.3 ps at SS, 25.1 ps at
FF; register late arrival 363.8 / 383.2 / 397.1 ps at SS and 220.8 /
231.5 / 245.9 ps at FF; RAMs 279.3 / 311.2 / 359.8 ps at SS),
``report-lane-loops`` (slack 141.2 to 216.8 ps at SS, extracted;
``runs/lane_report.rst``), ``report-cell-census`` (674 hold cells, one
``clkstray`` buffer) and ``check-eco`` (routed base +8.2 ps, 1 swap).

Writing the lane report from R21 stopped once: lane 3's path slack is
141.250 ps and the table's 141.2, and the script's float comparison held
the difference of exactly 0.05 ps to be over its 0.05 ps tolerance. The
comparison now allows for rounding, and still stops on a table figure
that is 0.149 ps off.

Sign-off
--------

**SIGNOFF PASS for** ``royan_crf``: 27 checks pass in modes func and
shift at SS, TT and FF with the locked limits, the goals check with all
nine items among them (lock, frozen, antenna, rebuilt, levels, faults and
record not applicable to this run). ``runs/signoff.csv`` is the file
that its ``--record`` wrote. Excerpts: ``runs/excerpts/r21_summary.txt``,
``r21_paths_func.rpt``, ``r21_paths_shift.rpt``, ``r21_lane_loops.rpt``.

::

  PASS  goals        9 of 9 items passed, 0 s
  figures: bench_cycles_per_area=31.5 bench_latency_cycles=57 synth_cells=1.1288e+05 die_area_um2=42634 core_area_um2=39850 cell_area_um2=14595 wire_length_um=6.3462e+05 power_mw=58.662 period_ns=0.943 setup_slack_ns=0.011916 hold_slack_ns=0.00352 timed_endpoints=45163 exceptions=1 excepted_endpoints=0 latency_spread_cycles=0 cell_power_mw=21.367 cell_leakage_mw=0.16765
  SIGNOFF PASS royan_crf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table:: R20 and R21 against the targets that moved
   :header-rows: 1

   * - figure
     - target
     - R20
     - R21
   * - port register skew (sign-off)
     - goal at most 25 ps
     - 29.1 ps, ``u_reset/port_rst`` at FF
     - 15.7 ps, ``u_raster/in_time[0]`` early at SS
   * - port register skew, mode func, SS / TT / FF
     - at most 47.2 ps
     - 23.5 / 26.6 / 29.1 ps
     - 11.2 / 10.4 / 13.5 ps
   * - clock-pin slew at TT
     - at most 60 ps
     - 58.9 ps, ``u_reset/port_rst``
     - 38.6 ps, ``u_input/beat_data[67]``
   * - register skew at SS (own report)
     - at most 50 ps, aim 40
     - 39.9 ps
     - 33.3 ps
   * - clock skew (sign-off figure)
     -
     - 38.8 ps
     - 28.8 ps
   * - setup at SS
     - goal at least +10 ps
     - +13.4 ps
     - +11.9 ps
   * - hold, worst corner
     - at least 0
     - +4.6 ps at FF
     - +3.5 ps at FF

Other figures (report.json): setup +11.9 / +185.5 / +249.9 ps at SS / TT /
FF; hold +7.8 / +7.1 / +3.5 ps (both modes); mode shift setup +1,964.1 ps
at SS; mean register clock arrival 357.8 / 267.8 / 216.7 ps; power
58.66 mW at TT (RAMs 37.29, clock 5.79 mW, standard cells 21.37 mW,
leakage 0.168 mW); IR drop 1.906% on VDD (13.3 mV) and 1.494% on VSS;
wire 634,623 um; DRC 0 judged markers on 87 of 435 windows (28,745 in 16
stock rules, not judged); mutants 29 of 30 and 18 of 20 in control logic
(survivors 18, 100 and 108, as before); coverage 100% lines, 99.7%
branches; gatesim 24 of 24.

``chain`` on the netlists
-------------------------

The sign-off's gate-level bench binaries ran ``+test=chain`` from the same
four starts as the sign-off (all ones, and random with seeds 1 to 3), on
the synthesized and on the final netlist: BENCH PASS from every start,
case ``chain`` with C's terminating beat 105 cycles after B's, 43 of 72
``chain_random`` segments found the output ready, and all 45 counted
segments at 57 cycles.

After the verdict
-----------------

``make handoff-links handoff-sdc handoff-models handoff-netlist
HANDOFF_RUN=R21 HANDOFF_THREADS=4`` (niced, started when the final
database was written, 51 minutes) and then ``make handoff-check`` ran in
R21's clone: **HANDOFF CHECK PASS**, 54 of 54 rows
(``runs/excerpts/r21_handoff_check.rpt``). ``make handoff-check-selftest``
failed each of its three broken views (fast model by 99.8 ps, abstract on
7 layers, slow slacks held to the fast sign-off by 214.52 ps). ``make
integration-figures`` in R21's clone printed the figures that the
integration notes now give.

``signoff run signoff/royan_crf.toml -D flow=<R21's build>/flow -D
variant=eco --release`` from the project's checkout beside the locked
files, with R21's record as runs/signoff.csv, ran to its verdict in 39
minutes: **SIGNOFF PASS**, 29 checks pass, lock 3 of 3 and record 19 of 19
among them (``runs/excerpts/r21_release.txt``).

Open after R21
--------------

- R21 reused R20's synthesis, floorplan and placement by their digests;
  no run has rebuilt ``8be6630`` from an empty build folder.
- Setup +11.9 ps at SS against the goal of +10 ps, and hold +3.5 ps at
  FF; the routed base before the ECO stage had +8.2 ps (R20 +17.2). Not
  traced.
- Detailed route took 2 h 13 min from 31,682 violations after its first
  pass; not traced.
