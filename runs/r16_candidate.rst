R16: clean run of ``0f42e5b`` (clock input buffer), and the ECO clock trim tried on its database
===============================================================================================

R16 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone
of commit ``0f42e5b`` with an empty build folder. Its flow ran to the GDS
and its own checks passed; its sign-off had passed 22 checks and failed one
when the session that ran it closed, which stopped it before the IR,
mutant, DRC and goal checks and the verdict. Its database was kept, and
the figures below that are not from that sign-off come from separate runs
on it, each named.

Flow
----

- Tree step +24.3 ps (R15 +22.6), global route +21.01 ps with no
  overflow, detailed route 1 h 52 min (peak 35.0 GB).
- Routed base +5.6 ps at SS (R15 +12.3); the ECO stage swapped 15 cells to
  SLVT and read +11.8 ps in its own session.
- Own checks, all PASS: SLVT share 9.0% of 113,754 cells, register skew
  40.2 ps at SS (39.8 ps at FF), late insertion 292.8 / 404.9 / 430.9 ps at
  SS, 738 hold cells, lane loops met.

Sign-off (stopped)
------------------

Passed: placement, size, structure, design, bench, crossings, coverage,
equiv, lvs, electrical, parasitics, slack, corners, macros, power,
exceptions, constrained, clocks, sdc, gatesim, rtl, routing. Failed:

::

  FAIL  grid         6 of 7 items passed, 398 s
        fail pins: 2 supply pins are on no net of their kind (global_connect ties cells that were added late): clkport_0/VDD, clkport_0/VSS

The clock input buffer of ``0f42e5b`` was created after the grid's last
``global_connect``. Commit ``0d48a99`` connects its supply pins where it is
created and stops the step if they are on no net; on R16's tree database,
a ``global_connect`` put both on VDD and VSS (before it they were on no
net). The buffer's supply pins do not enter timing, so R16's timing stands
for a run with that fix.

Worst slacks in the sign-off's tables (mode func): setup +11.8 / +178.2 /
+243.5 ps at SS / TT / FF, hold +18.6 / +13.8 / +3.7 ps.

Port register skew
------------------

``signoff run --only clocks`` on R16's database (own ``--out``) read the
port register skew that the goal of 1.1 takes, the largest over modes and
corners:

::

  port_skew/shift/FF/clk 0.025992 ns (at most 0.5), lane[1].u_lane/word0[59]$_DFFE_PP_/CLK at 0.2588, mean 0.2328; 0 of 8601 port registers over

26.0 ps against the goal of 25 ps (R15: 24.5 ps at the same register), so
R16's sign-off would have failed the goals. In ``make report-clock-tree`` at
FF lane 1's registers run from 245.3 to 276.8 ps against a mean of 248.4 ps
over all registers, and the other branches end by 267.0 ps. The clock paths
of lane 1's leaves (``scripts/probe_clock_paths.tcl``, excerpt
``runs/excerpts/r16_lane1_clock_paths.txt``) show why: the gate's root
buffer ``clkbuf_0_lane[1]`` drives 14 branch buffers over 177.7 um of wire
(half-perimeter), and the far ones get their edge at 221.8 ps against 206.6
to 208.2 ps for the near ones, so the leaves below them end 15 to 20 ps
later. The tree step balances the branch's mean on estimated wires and
does not see that spread inside it.

ECO clock trim (commit ``928dfe9``), tried on R16's routed database
--------------------------------------------------------------------------

The ECO stage now begins with a clock trim (doc/floorplan.rst, "Timing
ECO"). It ran on R16's routed base in a variant of its own (``eco2``), with
the final stage after it:

::

  ECO clock trim round 1: register mean 405.0 ps, latest 430.9 ps (+25.8) at lane\[1\].u_lane/word0\[59\]$_DFFE_PP_
  ECO clock trim: clkbuf_3_7_0_lane\[1\].u_lane\/gated_clk to BUFx12_ASAP7_75t_SL, 65 registers
  ECO clock trim round 2: register mean 404.9 ps, latest 426.3 ps (+21.4) at lane\[1\].u_lane/word0\[140\]$_DFFE_PP_
  ECO clock trim: clkbranch_0_1 to BUFx12_ASAP7_75t_SL, 63 registers
  ECO clock trim round 3: register mean 404.9 ps, latest 424.6 ps (+19.7) at lane\[1\].u_lane/word0\[112\]$_DFFE_PP_
  ECO clock trim: 2 clock buffers to SLVT

The stage then swapped the same 15 cells for setup (17 swaps in all) and
ended at +11.8 ps setup and +3.7 ps hold in its session, as before.
``signoff run --only clocks,slack,electrical`` on the ``eco2`` final
database: all three PASS, setup +11.8 ps, hold +3.7 ps, and

::

  port_skew/shift/FF/clk 0.022845 ns (at most 0.5), lane[1].u_lane/word0[112]$_DFFE_PP_/CLK at 0.2556, mean 0.2327; 0 of 8601 port registers over

22.8 ps, 2.2 ps under the goal. ``make report-clock-tree`` on it: register
skew 33.9 ps at SS and 36.3 ps at FF, lane 1 at FF 245.4 to 273.2 ps. The
gain at FF (3.6 ps at the latest register) is smaller than at SS (6.3 ps),
since the trim reads the slow corner. The other checks were not run on
``eco2``.

Hand-off views
--------------

``make handoff-views HANDOFF_RUN=R16`` on R16's database (not ``eco2``):
the clock input buffer brought every model row within 7.4 ps of the
session's paths (R14: 13 rows 10.3 to 13.0 ps off). One row failed
without a figure: the hold paths from ``m_axis_tready`` at FF have no row
in the sign-off's table, which keeps each endpoint's worst path only, and
both their endpoints have a worse path from a register there. The check
took the missing sign-off figure, which is only a note, as a failure.
Commit ``454297b`` judges the row against the session's paths as every
other row and notes the missing figure; its self-test still sees the
broken model, the short obstructions and the swapped corner fail. With it,
``make handoff-check`` on R16's views: **HANDOFF CHECK PASS**, 54 of 54
rows (``runs/excerpts/r16_handoff_check.rpt``).

Outcome
-------

R16 is not a release run: its sign-off did not end, it failed the grid
check, and its port register skew misses the goal. Its fixes are
``0d48a99`` (supply pins), ``928dfe9`` (clock trim) and ``454297b``
(hand-off check).
