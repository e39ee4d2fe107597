Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each row is a case that an earlier version of the
plan failed, the fix that the specification now carries, and the test or run
that covers it. Bench runs are named by their ``+test=`` argument.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Staging RAM chosen by slot parity. Blocks n and n+2 loaded 16 cycles
       apart write one single-port RAM in the same cycle and a word is lost.
     - high
     - RAM 0 holds word 0 of every block, RAM 1 word 1, address = slot; a
       lane writes both words in one cycle.
     - ``gaps`` (block loads 8 and 16 cycles apart, bit-exact); assertion in
       ``crf_staging`` that no RAM is read and written in one cycle
   * - DR2
     - Levels staged in scan order were treated as rows, so the row pass mixed
       rows on nearly every block.
     - high
     - Lanes place levels at raster positions; word 0 = rows 0 and 1, word 1
       = rows 2 and 3.
     - model tests (single coefficient at every position, all 32
       significant); ``coeffs``
   * - DR3
     - Lanes first loaded in a burst keep that phase; blocks queue at staging
       and the raster writer, and isolated segments differ in latency.
     - high
     - Loads at least 8 cycles apart; budget recounted per block; ``LATENCY``
       derived with margin.
     - ``workload`` from reset with back-to-back beats, latency printed for
       every segment (LANES = 5: the bench run with ``CRF_LANES=5``, see
       :doc:`verification`)
   * - DR4
     - A narrow segment after a wide one waits for the long drain, and W = 8
       back to back exceeds 64 on every fourth segment.
     - high
     - The terminating beat waits until the other bank's drain ends before
       this segment's drain is due; the raster writer holds a segment until
       its bank has drained.
     - ``widths`` (256, 8, 64, 8, 8, 24, 96, 168, 8, 256): identical latency,
       bit-exact
   * - DR5
     - Configuration banks chosen by segment parity are reloaded while an
       older segment still uses them.
     - high
     - Configuration travels with the blocks: scale looked up in the lane,
       width and tag carried with the first block and latched per bank.
     - ``config`` (new configuration before every segment, with random
       back-pressure), ``backpressure``
   * - DR6
     - Framing by ``tlast`` deadlocks on a wrong ``tlast``; framing by count
       misaligns later segments.
     - high
     - Framing by count; early, late and missing ``tlast`` rules; error flag;
       12 lines of W/8 beats always.
     - ``framing``, ``overrun``
   * - DR7
     - Reset while a clock gate is off leaves drain state stale.
     - medium
     - Every clock gate is on while its unit is in reset.
     - ``reset`` (reset with the output stalled, a transfer in the first
       cycle after reset); four-state simulation after reset
   * - DR8
     - Segment-buffer striping overfills a RAM (264 > 256 rows) or needs 4
       write cycles at some widths.
     - medium
     - RAM = (word + line) mod 3 with a per-line base address.
     - ``widths`` (256, 24, 96, 8); assertion in ``crf_raster`` that no RAM
       gets two accesses in one cycle
   * - DR9
     - The cited section gives no 4-point basis and its 7 bits are the matrix
       scale; a model written from it would be wrong.
     - high
     - The specification states the HEVC-family basis and both roundings;
       the integration notes list it for the customer to confirm.
     - model test against a floating-point DCT-II and hand-worked blocks

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2.1
     - After an output stall, a segment's last beat is accepted while 62 of its
       blocks still wait in staging for their bank, so the drain starts
       before they are written.
     - high
     - The terminating beat also needs an empty staging queue and its own
       bank drained.
     - ``backpressure`` (A 256, B 8, C 168, output stalled with 20 beats of A
       left); assertion in ``crf_raster`` that a drain starts only after all
       its blocks are written
   * - R2.2
     - An early ``tlast`` at W = 256 on beat 10 leaves 88 zero blocks that
       cannot be written within 64 cycles.
     - high
     - The input sees a beat before taking it. On an early ``tlast`` it
       dispatches the zero blocks while the beat waits, and takes the beat
       one cycle before the last block enters its lane.
     - ``framing`` (early ``tlast`` on beat 10 of W = 256, latency counted)
   * - R2.3
     - A configuration beat after a segment's first data beat changed that
       segment, because the active set switched at its first block.
     - high
     - The active set switches when the first data beat is transferred, no
       earlier than cycle 3 after the previous terminating beat.
     - ``config`` (configuration beats after data beat 0 of two segments);
       model test
   * - R2.4
     - Drain reads from cycle 48 meet the last block's writes in cycles 52 to
       54 on the same single-port RAMs.
     - high
     - The drain starts reading at cycle 55, after the last write;
       ``LATENCY`` = 57.
     - every run that measures latency; assertion in ``crf_raster``
   * - R2.5
     - A late ``tlast`` and a missing one look the same at the port but had
       opposite rules.
     - medium
     - One rule: the counted beat ends the segment and data beats are
       discarded up to and including the next ``tlast``.
     - ``framing`` (late and missing cases); model test
