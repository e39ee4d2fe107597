Verification
============

The reference model in ``model/`` decodes an input beat stream into the output
beat stream, bit for bit as the specification states. The testbench drives
the RTL with the model's vectors and compares every output beat. The
testbench was written from the specification and the interface document,
without the RTL.

Reference model
---------------

``model/crf_model.py`` is the decoder, ``model/crf_encoder.py`` makes
fixed-rate payloads from synthetic images, and ``model/gen_cases.py`` writes
the vector sets in ``tests/cases/``. The vector files are generated and are
committed with their generator. ``gen_cases.py --check`` regenerates them and
fails on any difference, so CI catches stale vectors.

The model tests (``make model-test``) cover:

- the transform against a floating-point DCT-II within the rounding bound,
  and hand-worked DC, single-coefficient and clipping blocks (DR9)
- every coefficient position landing at its raster position, and all 32
  coefficients significant (DR2)
- every code of the significance and level tables, the escape code, the
  overrun flag at 160 and 161 bits, and zeros past bit 159
- early, late and missing ``tlast``, a configuration beat after a segment's
  first data beat, two configurations before one segment, and configuration
  beats inside a discard
- CfL on a hand-worked area, and an encode and decode round trip above 45 dB

Vector sets
-----------

Each set has four files: input beats (``.in.hex``), expected output beats
(``.out.hex``), counts (``.meta.hex``) and, per segment, the index of its
terminating input beat and of its first output beat (``.seg.hex``).

.. list-table::
   :header-rows: 1

   * - set
     - content
   * - ``workload``
     - 6 segments of W = 256 from a natural-looking image
   * - ``widths``
     - W = 256, 8, 64, 8, 8, 24, 96, 168, 8, 256, each with its own
       configuration
   * - ``config``
     - 8 segments of W = 64, new configurations between segments, after the
       first data beat and in the middle of segments
   * - ``backpressure``
     - A (W = 256), B (W = 8), C (W = 168), then narrow segments
   * - ``gaps``
     - 4 segments of W = 64
   * - ``framing``
     - early ``tlast`` (W = 256 on beat 10, and on a first beat), late and
       missing ``tlast``, ``tlast`` on a configuration beat, good segments
       after each
   * - ``overrun``
     - blocks whose codes run past bit 160, then a good segment
   * - ``coeffs``
     - single coefficients at every position, all 32 significant, every
       level code class, dequantizer and row-pass saturation, scales 0 and 127,
       CfL extremes
   * - ``reset_a``, ``reset_b``, ``reset_c``
     - traffic cut by reset, then traffic with and without a configuration
   * - ``random``
     - 12 segments of random widths and configurations

Testbench runs
--------------

Every run checks the output beats in order against the model, AXI4-Stream
stability on both ports, idle ports in every cycle of reset, no unknown
control output after reset, and the latency of every segment whose output was
ready from its terminating beat to its first output beat. A watchdog ends a
run that stops moving.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - covers
   * - ``workload``
     - back-to-back input, output always ready; prints
       ``FIGURE cycles_per_area`` and ``FIGURE latency_cycles``
     - throughput, DR3
   * - ``widths``
     - back-to-back, output ready
     - DR4, DR8
   * - ``config``
     - random output back-pressure
     - DR5, second-round case 3
   * - ``backpressure``
     - output stalled with 20 beats of A left until C's terminating beat has
       waited 200 cycles, then a second long stall
     - staging full, input stall, second-round case 1
   * - ``gaps``
     - input gaps that make block loads 8 and 16 cycles apart
     - DR1
   * - ``framing``
     - back-to-back
     - DR6, second-round cases 2 and 5
   * - ``overrun``
     - back-to-back
     - DR6
   * - ``coeffs``
     - back-to-back
     - DR2, rounding and clipping
   * - ``reset``
     - reset in mid-traffic with the output stalled, a beat presented in the
       first cycle after reset, a second reset while the output drains, then
       traffic on the reset configuration
     - DR7, reset of the one domain
   * - ``random``
     - random input gaps and output ready
     - mixed traffic

``make bench-lanes5`` repeats ``workload`` and ``widths`` with
``LANES`` = 5 (DR3).

RTL assertions
--------------

Immediate assertions in the RTL check what the ports cannot show: no
staging RAM is read and written in one cycle, no segment-buffer RAM gets two
accesses in one cycle, no drain starts before all blocks of its segment are
written, no two lanes write staging in one cycle, lane loads are at least 8
cycles apart, and no lane is loaded while busy.

Mutants
-------

The sign-off mutant check runs on every landing, and its draw follows the
RTL. Four mutants survive the bench on the RTL with the output queue's reset
fix (``make function`` on commit ``8583d40``):

- The predictor's clip with its lower bound changed from ``value < 0`` to
  ``value < 1``. A value of exactly 0 then takes the clip branch and returns
  0, which is what the unclipped branch returns, so the mutant is equivalent.
- The predictor's ``mean`` register loaded in every cycle of its clock gate
  instead of only after a bottom luma block. The gate opens for the bottom
  luma block and for the chroma block that follows it, and no luma block
  comes between the two, so ``total`` and therefore ``mean`` are the same at
  both loads. We know of no port-visible effect.
- The column pass's clock-gate enable with ``rst`` inverted. The gate then
  runs in every cycle outside reset. The registers behind it have no reset,
  and the predictor reads them only after both versions have clocked them
  alike, so only power changes.
- The raster's ``width_known`` flag no longer cleared at the end of a drain.
  It only feeds the rule that decides when a terminating beat may be taken,
  and the width it keeps belongs to the bank's earlier segment. The
  specification leaves the acceptance cycle of that beat open, and the bench
  sees no change in data or latency. We have not shown that no width
  sequence can make it visible at the ports.

An earlier survivor, the lost reset of the raster's drained-beat count, is
caught since ``reset_c`` follows its W = 256 segment with a W = 8 segment
whose terminating beat must wait for a drain that the second reset cut short.

Four-state reset run
--------------------

``make reset-x`` runs the RTL in Icarus with every register unknown at the
start, holds ``rst_n`` low for one cycle, and then checks that
``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser`` and
``scan_out`` are never X or Z from the second cycle on, through 8 idle cycles
and one input beat. Icarus rejects two constructs of the RTL (packed-array
parameters in the dequantizer and a whole-array assignment in the
predictor), so the run reads a copy in which ``scripts/sim/icarus_rtl.py``
rewrites them. Its first run found ``m_axis_tvalid`` unknown after a
one-cycle reset and ``m_axis_tlast`` and ``m_axis_tuser`` unknown until the
first beat; the output queue now resets those bits (commit ``8583d40``).
``make reset-x-selftest`` removes the reset of the queue's valid bits in a
copy and must fail on ``m_axis_tvalid``. Both run in CI. The run does not
check ``m_axis_tdata``, a reset during traffic or a configuration beat.

Scan shift simulation
---------------------

``make scan-sim`` traces each chain of a netlist from ``scan_in[i]`` to
``scan_out[i]`` through buffers and inverters, then shifts a pattern through
all eight chains in Verilator with ``scan_en`` = 1 and compares every bit at
``scan_out[i]`` with the chain's inversion parity. The combinational cells
use the kit's models, copied under ``build/`` for each Vt. The scan flop and
the clock gate use our own plain models, so the run has no timing, and only
shifting is checked, not capture. ``make scan-sim-selftest`` must fail on a
netlist with two scan inputs swapped and on one with a flop whose scan
enable is tied low. It runs on the final netlist in ``make signoff``.
