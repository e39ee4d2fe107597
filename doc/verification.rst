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
   * - ``narrow``
     - one configuration beat for W = 8, then 80 segments of W = 8
   * - ``withdraw``
     - a configuration beat for W = 16, then 2 segments of W = 16
   * - ``chain``
     - A (W = 256, bank 0), B (W = 32, bank 1), C (W = 8, bank 0), each
       with its own configuration
   * - ``chain_random``
     - 72 segments in rounds of one of W = 32 to 256 and two of W = 8 to 32,
       a configuration at every change of width

Testbench runs
--------------

Every run checks the output beats in order against the model, AXI4-Stream
stability on both ports, idle ports in every cycle of reset, no unknown
control output after reset, and the latency of every segment (see Latency
below). A watchdog ends a run that stops moving.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - covers
   * - ``workload``
     - back-to-back input, output always ready; prints a ``SEGMENT`` line
       for every segment, ``FIGURE cycles_per_area`` and
       ``FIGURE latency_cycles``
     - throughput, DR3, latency of every segment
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
   * - ``narrow``
     - back-to-back, output ready; prints a ``NARROW`` line with the cycles
       per area between terminating beats over the last 60 intervals, and
       fails above 126/``LANES`` cycles per area
     - throughput at W = 8, latency of every segment
   * - ``withdraw``
     - the case runs once to find the cycle in which beat 1 (the first data
       beat) is taken; again, with that beat withdrawn in that cycle
       (``s_axis_tvalid`` low, ``s_axis_tuser`` high, ``s_axis_tready``
       high) and ``rst_n`` low for two cycles from it; then a third time
     - a beat withdrawn by a source in reset is not acted on
   * - ``chain``
     - ``chain`` back-to-back, output ready until B's terminating beat and
       low in the 52 cycles after it, so A's drain and B's behind it start
       late; prints a ``CHAIN`` line with A's beats still to leave at B's
       terminating beat (fails below 24) and the cycles from B's to C's
       terminating beat; C must count. Then ``chain_random`` without a
       reset, back-to-back, with ``m_axis_tready`` low for 8 to 54 cycles
       after half the terminating beats (chosen at random) and high for at
       least 150 cycles after each such stall; at least a third of its
       segments must count
     - a terminating beat waits for every drain before the previous
       segment's, and for its bank, after an output stall (Input
       acceptance)

In the cycle of the withdrawn beat, the monitor leaves out its two rules on
the source (a waiting beat held, no ``s_axis_tready`` without a beat), since
a source in reset may drop its beat.

``make bench-lanes5`` repeats ``workload``, ``widths``, ``narrow`` and
``chain`` with ``LANES`` = 5 (DR3).

Latency
-------

The bench counts a segment's latency from the cycle in which its terminating
beat is transferred to the cycle in which its first output beat is
transferred, and prints one line for each segment, for example::

   SEGMENT 2 width 256 last_in 3026 first_out 3083 latency 57

Cycles are counted from the start of the run, and the width is taken from
the segment's number of output beats. A segment counts when
``m_axis_tready`` stayed high from its terminating beat to its first output
beat, and its latency must then be ``LATENCY``. The input takes a
terminating beat only when the segment's last block can enter a free lane in
the next cycle, so the specification's free-lane condition holds for every
transferred terminating beat, and the bench does not track it.

In ``workload`` and ``narrow`` every segment must count. A segment that sees
the output stalled, is cut by reset or never completes fails the run. A copy
of the bench whose workload run has random output ready was run once, and
fails on segments 0 and 2. The other runs stall the output or reset on
purpose, and print their affected segments as not counted. In the run of the
function checks below, 151 segments count over all runs, each at 57 cycles,
and 16 do not.

The workload's six segments of W = 256 all counted before this became a
rule, so its stimulus is unchanged and the throughput figure stays 31.50
cycles per area (4032 cycles for 128 areas in segments 2 to 5).

``scripts/latency_segments.py`` turns a workload log into the table in
``runs/latency_segments.rst``, and stops on a log without ``BENCH PASS``, an
unknown line or a missing segment. The committed table was written from the
workload log of the full sign-off of the release run R21 (``make signoff``
on a checkout of commit ``8be6630``), copied to
``build/signoff-r21/bench/``::

   python3 scripts/latency_segments.py --run R21 build/signoff-r21/bench/run.test=workload.log runs/latency_segments.rst

The function checks alone (``make function``) write the same log under
``build/signoff/function``.

It gives 57 cycles for each of the six segments.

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
RTL. On the RTL of release 1.3 (``make function`` on commit ``19e2f91``,
with ``chain`` as an extra bench) the bench catches 29 of 30 mutants and
18 of 20 in control logic, and the three survivors are the first three
below. On the RTL of release 1.1 (commit ``b55685d``, and the same on
``8480247`` in CI's ``make function``) the bench catches 29 of 30 mutants
over all modules and 18 of 20 in control logic, against bars of 26 and 14;
the check proves one more control mutant equivalent (``since_load[3]``
stuck at 1 in the dispatcher) and sets three aside that sit on RAM pins.
Three drawn mutants survive, the first three below. On the RTL of release
1.0 (``make function`` on commit ``8583d40``, and run R6) the draw caught
28 of 30 and 18 of 20, and all four below survived; the fourth is not in
the draw of 1.1.

- The predictor's clip with its lower bound changed from ``value < 0`` to
  ``value < 1``. A value of exactly 0 then takes the clip branch and returns
  0, which is what the unclipped branch returns, so the mutant is equivalent.
- The predictor's ``mean`` register loaded in every cycle of its clock gate
  instead of only after a luma bottom block. The gate also opens in the
  cycle before each CbCr block and in reset. No luma block comes between the
  bottom block and its CbCr block, so the extra load before the CbCr block
  repeats the value. A load in reset does change ``mean``, but the register
  is loaded again before the next CbCr block uses it. No
  port-visible effect is known.
- The column pass's clock-gate enable with ``rst`` inverted. The gate is
  then off in reset and on in every other cycle. The registers behind it have
  no reset, and the predictor reads them only after both versions have
  clocked them alike, so only power changes.
- (Release 1.0's draw.) The raster's ``width_known`` flag no longer cleared
  at the end of a drain.
  It only feeds the rule that decides when a terminating beat may be taken,
  and the width it keeps belongs to the bank's earlier segment. The
  specification leaves the acceptance cycle of that beat open, and the bench
  sees no change in data or latency. It has not been shown that no width
  sequence can make it visible at the ports.

The second and third break rules of the specification (when ``mean`` is
loaded, and when the column pass's gate is on), but the sign-off bench cannot
test them. It must look only at the ports, which the design check holds it
to, and the mutant runs simulate a flattened netlist of the mutated RTL in
which these signals have no names. So we check both in a run of our own.
``tb/royan_crf_probe_tb.sv`` wraps the sign-off bench, as it is, in a top of
its own and adds two checks by hierarchical name:

- the column pass's clock-gate enable is high exactly in reset and in the
  two cycles of each block that enters the column pass
- the predictor's ``mean`` changes only at the edge that ends the cycle
  after a luma bottom block enters the predictor

``make bench-probe`` runs every bench test of the sign-off bench with these
checks on the RTL, and all twelve pass. ``make bench-probe-selftest`` applies each of the two mutants
to a copy of the RTL with a patch from ``tb/selftest/`` and must see the run
fail with its check's message. The gate check fires in the first reset
cycle, where the mutated gate is off, and the mean check in the first reset,
where the mutated register loads. A copy of the gate check that only looks
for an enable outside reset and blocks also fires on that mutant, from cycle
12 of ``workload`` on. This run does not count for the sign-off score, so
both mutants stay listed as survivors there.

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
