Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each of them looked for one kind of failure:
ordinary operation, limits, errors and mode changes, or the budgets. Each
row below is a case that an earlier version of the plan failed, the fix that
the specification now carries, and the test or run that shows the fix at
work.

Bench runs are named by their ``+test=`` argument (see :doc:`verification`).
Their figures come from the function checks (``make function``) on the
frozen RTL of commit ``8583d40`` with the bench of commit ``6de8238``. All
ten runs pass there, bit-exact against the model, and each of the 65
segments that count for latency comes out at 57 cycles. The same checks
catch 28 of 30 mutants (18 of 20 in control logic) and reach 100% of lines
and 99.6% of branches. The RTL's immediate assertions are compiled into
every bench run, and one that fires ends the run without ``BENCH PASS``. The
sign-offs of runs R3, R6 and R8 also ran the ten bench runs on the synthesized
and the final netlists, from three random initial states and from all ones, and all
of them passed. R8, the signed-off release run, is named below wherever a
figure comes from the final database.

Model tests are those of ``make model-test``. All 31 pass on commit
``bc0303f``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 50

   * - id
     - failing case
     - severity
     - fix
   * - DR1
     - Staging RAM chosen by slot parity. Blocks n and n+2 loaded 16 cycles
       apart write one single-port RAM in the same cycle and a word is lost.
     - high
     - RAM 0 holds word 0 of every block, RAM 1 word 1, address = slot. A
       lane writes both words in one cycle.
   * - DR2
     - Levels staged in scan order were treated as rows, so the row pass mixed
       rows on nearly every block.
     - high
     - Lanes place levels at raster positions. Word 0 holds rows 0 and 1,
       word 1 rows 2 and 3.
   * - DR3
     - Lanes first loaded in a burst keep that phase. Blocks queue at staging
       and the raster writer, and isolated segments differ in latency.
     - high
     - Loads at least 8 cycles apart, budget recounted per block, and
       ``LATENCY`` derived from it with margin.
   * - DR4
     - A narrow segment after a wide one waits for the long drain, and W = 8
       back to back exceeds 64 on every fourth segment.
     - high
     - The terminating beat waits until the other bank's drain ends before
       this segment's drain is due. The raster writer holds a segment until
       its bank has drained.
   * - DR5
     - Configuration banks chosen by segment parity are reloaded while an
       older segment still uses them.
     - high
     - Configuration travels with the blocks. The scale is looked up in the
       lane, and width and tag are carried with the first block and latched
       per bank.
   * - DR6
     - Framing by ``tlast`` deadlocks on a wrong ``tlast``, and framing by
       count misaligns later segments.
     - high
     - Framing by count, with rules for early, late and missing ``tlast``,
       an error flag, and always 12 lines of W/8 beats.
   * - DR7
     - Reset while a clock gate is off leaves drain state stale. The same
       happens on leaving scan shift.
     - medium
     - Every clock gate is on while its unit is in reset.
   * - DR8
     - Segment-buffer striping overfills a RAM (264 > 256 rows) or needs 4
       write cycles at some widths.
     - medium
     - RAM = (word + line) mod 3 with a per-line base address.
   * - DR9
     - The cited section gives no 4-point basis and its 7 bits are the matrix
       scale, so a model written from it would be wrong.
     - high
     - The specification states the HEVC-family basis and both roundings.
       The integration notes list it for the customer to confirm.

.. list-table::
   :header-rows: 1
   :widths: 6 36 42 16

   * - id
     - test or run
     - outcome
     - run
   * - DR1
     - ``gaps`` (input gaps that put block loads 8 and 16 cycles apart).
       Assertions in ``crf_staging`` that no RAM is read and written in one
       cycle, that no two lanes write in one cycle and that no full slot is
       written.
     - 95 of 95 block spacings as planned. 4 segments of W = 64, 384 beats
       bit-exact, 57 cycles each. No assertion fired.
     - function checks
   * - DR2
     - Model tests of the scan order, of a single coefficient at every
       position (luma and CbCr) and of all 32 coefficients significant.
       ``coeffs`` (the same cases through the RTL).
     - Model tests pass. ``coeffs``: 3 segments of W = 256, 1152 beats
       bit-exact, 57 cycles each.
     - ``make model-test``, function checks
   * - DR3
     - ``workload`` from reset with back-to-back beats, one ``SEGMENT`` line
       per segment. ``make bench-lanes5`` repeats ``workload`` and
       ``widths`` with ``LANES`` = 5. Assertion in ``crf_dispatch`` that
       lane loads are at least 8 cycles apart.
     - Four lanes: 57 cycles on all 6 segments, 31.50 cycles per area. Five
       lanes: 57 cycles on all 6 ``workload`` and 10 ``widths`` segments,
       25.20 cycles per area. The four-lane segments are listed in the run
       table Latency of every workload segment.
     - function checks, ``make bench-lanes5``
   * - DR4
     - ``widths`` (256, 8, 64, 8, 8, 24, 96, 168, 8, 256, output ready).
       ``backpressure`` also sends six W = 8 segments back to back.
     - ``widths``: 57 cycles on all 10 segments, 1344 beats bit-exact.
       ``backpressure``: 57 cycles on each of the six W = 8 segments.
     - function checks
   * - DR5
     - ``widths`` (new width, tag and scale table before each segment, output
       ready). ``config`` (random output ready, configuration beats between
       segments, after a first data beat and inside segments).
       ``backpressure`` (A, B and C each with its own configuration, A's
       drain stalled while B and C wait in staging).
     - Bit-exact with correct tags in all three (1344, 768 and 912 beats).
       Partly covered: staging full of W = 8 segments that each carry their
       own configuration is not run, because the six W = 8 segments of
       ``backpressure`` share one.
     - function checks
   * - DR6
     - ``framing`` (early ``tlast`` on beat 10 of W = 256 and on a first
       beat, late and missing ``tlast``, ``tlast`` on a configuration beat,
       good segments after each). ``overrun`` (codes past bit 160, then a
       good segment). Model tests of the same rules and of the overrun flag
       at 160 and 161 bits.
     - ``framing``: 9 segments, 984 beats bit-exact with the error flag,
       12 lines each, 57 cycles each. ``overrun``: 5 segments, 480 beats
       bit-exact, 57 cycles each. Model tests pass.
     - function checks, ``make model-test``
   * - DR7
     - ``reset`` (reset in mid-traffic with the output stalled after 40
       beats, a beat presented in the first cycle after reset, a second
       reset while the output drains, then W = 256 followed by W = 8).
       ``make reset-x`` (four-state Icarus run). ``make bench-probe`` checks
       that the column pass's gate is on in every reset cycle.
     - ``reset``: 7 counted segments at 57 cycles, all beats after each
       reset bit-exact. The W = 8 segment after the second reset also comes
       out at 57, so no drain count survives the reset. ``reset-x``:
       ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser`` and ``scan_out`` are known from cycle 2 to 21 after a
       one-cycle reset. ``bench-probe``: ten runs pass. Partly covered: leaving scan
       shift is not run. The bench holds ``scan_en`` low and ``make
       scan-sim`` checks shifting only. The nearest runs are ``reset-x`` and
       the netlist runs of R3, which start from unknown or random register
       contents, as shift would leave them, and pass after reset. The
       probe checks the column pass's gate only.
     - function checks, ``make reset-x``, ``make bench-probe``, R3
   * - DR8
     - ``widths`` (W = 256, 24, 96 and 8 among its ten). Assertions in
       ``crf_raster`` that no RAM is written and read in one cycle, that
       each word lands in RAM (line + word) mod 3 and that no block arrives
       during the writes of another.
     - 57 cycles on all 10 segments, 1344 beats bit-exact. No assertion
       fired.
     - function checks
   * - DR9
     - Model tests of 300 random blocks against a floating-point DCT-II
       within the rounding bound, of the integer basis against the scaled
       cosine basis, and of DC-only, single-coefficient and clipping blocks.
       ``coeffs`` carries the transform through the RTL.
     - Model tests pass and ``coeffs`` is bit-exact. The basis itself is our
       statement, and its confirmation by the customer is still open (the
       integration notes, Points to confirm).
     - ``make model-test``, function checks

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 50

   * - id
     - failing case
     - severity
     - fix
   * - R2.1
     - After an output stall, a segment's last beat is accepted while 62 of its
       blocks still wait in staging for their bank, so the drain starts
       before they are written.
     - high
     - The terminating beat also needs an empty staging queue, and, with
       the output ready from then on, its bank free of the bank's previous
       segment by cycle 46 - 4 x ``LANES`` (specification, Input
       acceptance). Blocks that come earlier wait in staging.
   * - R2.2
     - An early ``tlast`` at W = 256 on beat 10 leaves 88 zero blocks that
       cannot be written within 64 cycles.
     - high
     - The input sees a beat before taking it. On an early ``tlast`` it
       dispatches the zero blocks while the beat waits, and takes the beat
       one cycle before the last block enters its lane.
   * - R2.3
     - A configuration beat after a segment's first data beat changed that
       segment, because the active set switched at its first block.
     - high
     - The active set switches when the first data beat is transferred, no
       earlier than cycle 3 after the previous terminating beat.
   * - R2.4
     - Drain reads from cycle 48 meet the last block's writes in cycles 52 to
       54 on the same single-port RAMs.
     - high
     - The drain starts reading at cycle 55, after the last write, and
       ``LATENCY`` = 57.
   * - R2.5
     - A late ``tlast`` and a missing one look the same at the port but had
       opposite rules.
     - medium
     - One rule. The counted beat ends the segment and data beats are
       discarded up to and including the next ``tlast``.

.. list-table::
   :header-rows: 1
   :widths: 6 36 42 16

   * - id
     - test or run
     - outcome
     - run
   * - R2.1
     - ``backpressure`` (A 256, B 8, C 168, output stalled with 20 beats of A
       left until C's terminating beat has waited 200 cycles, then a second
       stall). The bench fails if C's terminating beat is taken while A
       still has beats to leave. Assertion in ``crf_raster`` that a drain
       starts only after all its blocks are written.
     - 912 of 912 beats bit-exact. The first stall ends at cycle 2249 after
       364 beats. 10 of 11 segments count, at 57 cycles each (segment 1 met
       the stall).
     - function checks
   * - R2.2
     - ``framing`` (early ``tlast`` on beat 10 of W = 256, latency counted)
     - That segment leaves 57 cycles after its terminating beat, bit-exact.
     - function checks
   * - R2.3
     - ``config`` (configuration beats after the first data beat of two
       segments and inside a third). Model test of a configuration beat
       after a first data beat. Assertion in ``crf_config`` that a
       configuration write and a segment start never meet in one cycle.
     - 768 beats bit-exact. 3 of 8 segments count, at 57 cycles each (the
       others met random back-pressure). Model tests pass.
     - function checks, ``make model-test``
   * - R2.4
     - Every bench run that measures latency. Assertions in ``crf_raster``
       that no RAM is written and read in one cycle and that no drain starts
       early.
     - 65 counted segments over the ten runs, all at 57 cycles. No assertion
       fired.
     - function checks
   * - R2.5
     - ``framing`` (late and missing ``tlast``). Model tests of both cases
       and of configuration beats inside a discard.
     - Bit-exact, and every segment after them at 57 cycles. Model tests
       pass.
     - function checks, ``make model-test``

Later changes
-------------

A change of the architecture after the first release gets the same review
against the requirements. Each row below is a case that a released RTL
failed, the fix, and the run that shows the fix at work.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 50

   * - id
     - failing case
     - severity
     - fix
   * - L1
     - Release 1.2 (commit ``c2f1088``) let a terminating beat go when the
       previous segment's drain alone would end by cycle 54, as if it started
       at its own due cycle. Drains run in order. A (W = 256), B (W = 32) and
       C (W = 8), with ``m_axis_tready`` low in the 52 cycles after B's
       terminating beat while A still has 49 beats to leave: C's terminating
       beat is taken 55 cycles after B's, and C leaves 95 cycles after it
       with the output ready all that time. C's blocks also wait in staging
       for A's bank.
     - high
     - The check sums, for every slot that still waits or drains up to the
       previous segment's, its due wait and the beats left of it and of
       every later slot, each sum within 54 cycles with the output queue;
       and the same sums up to the new segment's bank's previous segment
       within 46 - 4 x ``LANES`` cycles, so the blocks still in lanes are
       written by cycle 54 (specification, Input acceptance and
       Tile-to-raster).

.. list-table::
   :header-rows: 1
   :widths: 6 36 42 16

   * - id
     - test or run
     - outcome
     - run
   * - L1
     - ``chain`` (the case above, then ``chain_random``: 72 segments at full
       input, ``m_axis_tready`` low for 8 to 54 cycles after half the
       terminating beats), on its own top (the sign-off bench holds twelve
       runs), at four lanes (``make bench-chain``) and five (``make
       bench-lanes5``)
     - RTL of release 1.2: C at 95 cycles, BENCH FAIL; at four lanes its
       random part also fails on each of the 7 seeds tried, with latencies
       of 58 to 88 cycles. RTL of ``19e2f91``: C's
       terminating beat waits 105 cycles after B's and C leaves at 57;
       BENCH PASS at four and five lanes on 40 seeds each. The chain sums
       alone, without the bank term, failed the random part at five lanes
       (61 to 63 cycles on 6 of 25 seeds).
     - ``make bench-chain``, ``make bench-lanes5``, R20, R21

Budgets
-------

The first round also recomputed the plan's budgets and found no fault in
them. The lane loop fitted only with SLVT on its critical cells, and the IR
drop could not be judged from the plan, which gave no strap widths. Both
are checked on the built design as follows. Figures marked as estimates rest on the
RAMs' abstract, typical-only models.

.. list-table::
   :header-rows: 1
   :widths: 18 22 24 26 10

   * - item
     - review
     - check
     - outcome
     - run
   * - area and outline
     - fits
     - ``make check-floorplan``, sign-off ``placement``
     - 53.44% at floorplan against 54%. The placement is legal; sign-off
       reads 56.2% utilization on the final database (R2: 57.7% after hold
       repair).
     - R2, R3, R8
   * - macro fit
     - fits
     - ``make check-floorplan`` (keep-outs, channels), sign-off ``macros``
     - Both pass. All eight RAMs inside the die, on grid, with no overlap.
     - R2, R3, R8
   * - pins per edge
     - fits
     - ``make check-floorplan`` (pin sides and layers)
     - Passes.
     - R2, R8
   * - port paths
     - 491 ps (input) and 538 ps (output) after the external delays
     - sign-off ``slack``, ``make report-path-groups``
     - Met at every corner. At SS the worst input port path has +60.0 ps
       of setup (``m_axis_tready`` to the output queue), the worst output
       port path +265.5 ps (``scan_out[7]``); input hold is at least
       +20.6 ps at FF (R6: +40.3 and +295.9 ps of setup; R7 failed input
       hold by up to 21.3 ps).
     - R3, R6, R7, R8
   * - segment-buffer read
     - about 430 ps
     - ``make report-path-groups``
     - +311.3 ps at SS (estimate; R6: +300.8 ps, R3: +294.1 ps).
     - R3, R6, R8
   * - lane loop
     - about 805 ps in LVT, about 640 ps with SLVT on its critical cells
     - ``make report-lane-loops``, ``make check-vt-mix``
     - +199.1 to +225.3 ps at SS with extracted wires. SLVT 24.0% of
       116,450 cells, under the limit of 25%, after the ECO stage's
       recovery step (R6: 25.1% before that step existed, R3: 23.3%).
     - R3, R6, R6b, R8
   * - static IR drop
     - not judged, no strap widths
     - sign-off ``ir``
     - VDD 1.916%, VSS 1.495% against 3% (estimate; R6: 1.921% and
       1.494%).
     - R3, R6, R8
