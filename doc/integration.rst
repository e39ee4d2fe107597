Integration notes
=================

Royan-CRF is delivered as one hard block. Both decoder cores of the SoC
instantiate the same block. These notes list what the chip integration must
provide and what it can rely on.

Points to confirm
-----------------

- The inverse transform uses the integer DCT-II basis of the HEVC family
  (8-point 64, 89, 83, 75, 50, 36, 18 and 4-point 64, 83, 36), with rounding
  by 64 and a shift of 7 after the row pass and by 512 and a shift of 10 after
  the column pass. The cited reference (On Secondary Transforms for Scalable
  Video Coding, Section 3.2) gives the 7-bit rounding convention but not the
  basis. The encoder of the reference frames must use the same basis.
- Latency is 57 cycles from a segment's terminating input beat to its first
  output beat, with a free lane and the output ready. The DMA can schedule
  writes against this figure.

Streams
-------

- The west input takes a beat at most every third cycle, because it looks at
  every beat before it raises ``s_axis_tready``. This is about 42 bits per
  cycle, against about 15 bits per cycle of compressed data at four lanes.
  The fetch unit must hold a presented beat until it is taken, as
  AXI4-Stream requires.
- ``s_axis_tready`` may stay low for hundreds of cycles while an earlier
  segment drains or after an early ``s_axis_tlast``. Nothing is lost.
- The east output keeps every AXI4-Stream rule. It can stall for any time.
- A late or missing ``s_axis_tlast`` makes the block discard data beats up to
  the next ``s_axis_tlast``. The fetch unit should therefore always mark the
  last beat of a segment.

Reset and test
--------------

- ``rst_n`` is synchronous and needs the clock running. The block is in
  reset from the second cycle after ``rst_n`` is first low until one cycle
  after it rises, and both streams are idle in that time.
- Scan has 8 chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, shifted at
  100 MHz with ``scan_en`` high. Chains invert, because the kit's scan flop has
  only an inverted output. The RAMs are not in the chains.

Physical
--------

- The outline is a rectangle twice as wide (west to east) as tall. The west
  stream pins are on the west edge, the east stream pins on the east edge, and
  clock, reset and scan pins on the south edge.
- Signals use M1 to M7. The block's power pins are its M7 straps. The chip's
  M8 and M9 carry power over the block. For the IR analysis we assumed the
  chip's M8 straps of each rail cross the block every 30 um (VDD from
  7.5 um and VSS from 22.5 um above the south edge) and feed it at every
  crossing with our M7 straps. The chip's own drop comes on top of the
  block's.
- The RAMs are counted at 1.5 mW for each 256x64 and 2.0 mW for each 64x256,
  accessed every cycle. Their timing rests on one typical view with a 10%
  derate, so RAM timing figures are estimates.

Hand-off views
--------------

``make handoff`` rebuilds the block and copies into ``build/handoff/`` the
GDS, the routed netlist, the SPEF, the flow's final SDC, both mode SDCs, the
abstract LEF and one timing model for each of the SS and FF corners. Each
timing model is written in an openroad session with only its corner
loaded. The models are written from the final SDC, which sets the
``BUFx2`` port driver, so the driver's delay is counted into every arc.
The chip's clock tree must allow for the block's insertion delay, which the
run records give.
