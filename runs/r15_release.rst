R15: clean release run of ``bb406a1``, and the cause of the hand-off check's model rows
========================================================================================

R15 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of
commit ``bb406a1`` with an empty build folder, started once and left to
run to its verdict: one clean run of one commit, which R14 was not. It
took 4 h 45 min (07:44 to 12:29 UTC), on a 15-core machine that it shared
for most of that time with the first stages of run R16 and with a CI run;
detailed routing alone took 1 h 47 min (peak 35.7 GB) and global routing
40 min. Run times vary with the load on the machine.

Reproduction of R14
-------------------

R15 repeats R14 figure for figure, since the stage inputs of ``bb406a1``
are those of R14's stages and the thread count is the same: synthesis
netlist MD5 ``b3237760``, global route at +20.74 ps with no overflow,
setup of the routed base +12.3 ps, one ECO swap to SLVT, and the same
sign-off figures below. ``runs/signoff.csv`` written by its ``--record``
is byte for byte the file that R14 wrote, so it is unchanged in the
repository. The final GDS has MD5 ``3d857bcf``.

Sign-off
--------

**SIGNOFF PASS for** ``royan_crf``: **27 checks pass** in modes func and
shift at SS, TT and FF, with the locked limits and the nine goals of 1.1
(lock, frozen, antenna, rebuilt, levels, faults and record not applicable
to this run). All own checks pass (``make check-eco``,
``make check-vt-mix``, ``make report-clock-tree``,
``make report-lane-loops``, ``make report-cell-census``). Excerpts:
``runs/excerpts/r15_summary.txt``, ``r15_paths_func.rpt``,
``r15_paths_shift.rpt``.

.. list-table:: R15 against release 1.0 (R8) and the targets of 1.1
   :header-rows: 1

   * - item
     - 1.0 (R8)
     - 1.1 target
     - R15
   * - setup at SS on the routed base, before the ECO stage
     - -15.3 ps
     - >= 0 ps
     - +12.3 ps
   * - cells the ECO stage swaps to SLVT
     - 507
     - <= 100
     - 1
   * - sign-off setup at SS (``setup_slack_ns``)
     - +10.7 ps
     - >= +10 ps
     - +10.2 ps
   * - SLVT share of cells
     - 24.0%
     - <= 10%
     - 9.0%
   * - standard-cell leakage at TT (``cell_leakage_mw``)
     - 0.35 mW
     - reported
     - 0.180 mW
   * - ``clock_power_mw`` at TT
     - 7.57 mW
     - <= 6.4 mW
     - 5.71 mW
   * - standard-cell power at TT (``cell_power_mw``)
     - 24.18 mW
     - <= 23.0 mW
     - 21.36 mW
   * - register skew at SS (``make report-clock-tree``)
     - 76.1 ps
     - <= 50 ps, aim 40
     - 39.1 ps (38.0 ps at FF)
   * - port register skew (``port_skew_ns``)
     - 43.0 ps
     - <= 25 ps
     - 24.5 ps
   * - cells named hold in the final netlist
     - 1,760
     - <= 1,000
     - 840
   * - hold (sign-off)
     - +5.2 ps at FF
     - >= 0
     - +8.3 ps at FF
   * - IR drop (sign-off)
     - 1.92%
     - <= 3%
     - 1.90%
   * - function, latency, throughput
     - bit-exact, 57, 31.50
     - unchanged
     - sign-off bench passes, 57 cycles, 31.5

Not run on R15: ``signoff run --release`` and ``make handoff-views``. R14's
database, built from the same stage inputs with the same figures, passed
``--release`` (28 checks) and failed the hand-off check on 13 model rows
(run record R14).

Hand-off views: the cause of the model rows
-------------------------------------------

R14's hand-off check found every timing model's clock about 11 ps later
than the routed block's: output setup and input hold read worse in the
model, input setup better. R8 had the same pattern at 4.6 to 8.7 ps, within
the 10 ps tolerance, and its cause had not been traced.

The cause is the load on the ``clk`` port. The tree step hangs three nets
on the port: the RAM branch's trunk (``ram_clktrunk_1``, 74 um north of
the pin), the register tree's root (``clkbuf_0_clk``, 64 um west and 80 um
north) and a delay chain in front of the clock gates' branches
(``clkdelay_114_1``). The port thus drives about 200 um of wire, 25.2 fF
on the placement estimate of R15's tree. ``write_timing_model`` gives the
model's ``clk`` pin that load as one lumped capacitance, and the
hand-off SDC's ``BUFx2`` driver then takes 71.0 ps into it at SS (slew
161 ps), where in the block the same driver sees the wire's resistance
shield most of that capacitance. The model's arcs, which count from the
pin, are right; the driver's delay in front of them is longer. The
input setup reads optimistic by that difference, which a chip that times
the block by its model would take as real margin.

Shown on R15's tree database (``4_cts.odb``), with its parasitics estimated
from placement and written as SPEF, and the views made by
``make handoff-links handoff-sdc handoff-models handoff-netlist`` at SS
(``runs/excerpts/r15_handoff_clock_probe.rpt``):

- as built, all seven model rows at SS fail, by 21.1 to 30.0 ps (the
  estimate's wire is longer in delay than the routed one);
- with one ``BUFx12`` added beside the ``clk`` pin by odb, driving the
  three nets, the placement legalized and the parasitics estimated again,
  all seven pass: within 1.3 ps on six rows, and -8.1 ps on the hold of
  ``m_axis_tvalid``, whose reference takes the late arrival because the
  model has only the late clock-to-output.

Fix: commit ``0f42e5b`` adds that buffer to the tree step
(``flow/scripts/clock_port_buffer.tcl``), after the branches are built and
before the clock nets are fixed, so that the repairs see it. Every branch
sits behind it, so the balance of the steps before is kept. R16 is the
clean run of that commit (run table).

Open after R15
--------------

- Release 1.1 needs the hand-off check to pass; that rests on R16.
- The thin setup margin at SS (+10.2 ps against the goal of +10 ps), as
  in R14.
