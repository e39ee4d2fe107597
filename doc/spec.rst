Royan-CRF specification
=======================

Royan-CRF is the compressed-reference output formatter of the 8K video
decoder. It takes reference frames stored as fixed-rate compressed 8x4 blocks
and turns them into linear P010 raster lines for the write-back DMA. Blocks
enter on a 128-bit AXI4-Stream at the west edge, are parsed by ``LANES`` parse
lanes, put back in block order in a staging buffer, dequantized and inverse
transformed, corrected by the chroma-from-luma (CfL) predictor, and written
into a double segment buffer that drains raster lines on a 128-bit
AXI4-Stream at the east edge.

The block is one flat level, ``royan_crf``, on ASAP7. It runs on one clock,
``clk``, at 943 ps (1.06 GHz) at the SS corner with 5% OCV. Ports, the
configuration packet and the output sideband are listed in
:doc:`interface`. The reference model in ``model/`` follows this document
bit for bit, and the testbench compares the RTL against it.

Throughput and latency
----------------------

We decode ``LANES``/42 blocks per cycle. An 8x8 area is three blocks (luma
top, luma bottom, CbCr), so at ``LANES`` = 4 one area leaves every 31.5
cycles, which is about two luma pixels per clock and enough for 8K60.

The latency of a segment is counted from the cycle in which its terminating
input beat is transferred (cycle 0) to the cycle in which the first beat of
its first raster line is transferred on the east port. With a free lane and
no beat waiting on ``m_axis_tready`` from cycle 0 until the segment's first
beat it is exactly ``LATENCY`` = 57 cycles for every segment, at
every width and after any sequence of widths. The cycle budget below derives
the figure.

Stream format
-------------

Segments
~~~~~~~~

A segment is W pixels wide and 8 luma lines high, with W a multiple of 8 from
8 to 256. Its blocks come area by area from west to east, and in each 8x8
area as luma top (luma lines 0 to 3), luma bottom (lines 4 to 7), then CbCr.
A segment therefore holds 3W/8 blocks of 160 bits, which is 60W bits.

The blocks of a segment are packed back to back into a bit stream. Bit 0 of
the stream is bit 0 of the segment's first data beat, and bit 128j+i is bit i
of data beat j. Block n occupies stream bits 160n to 160n+159, and its
payload bit i is stream bit 160n+i. A segment takes ceil(60W/128) data beats.
The unused bits of its last beat are zero, and the next segment starts on a
new beat.

Configuration beats (``s_axis_tuser[0]`` = 1) are not part of the bit
stream. They may come between any two data beats.

Configuration
~~~~~~~~~~~~~

A configuration packet is one beat. It carries the segment width, the output
tag and a 16-entry quantizer scale table (field layout in :doc:`interface`).
A received packet becomes the pending set, replacing any earlier pending set.
The pending set becomes the active set when the first data beat of a segment
is transferred, so a packet received while segment k is entering applies
from segment k+1 on. After reset the active set is W = 256, tag 0 and every
scale 4, and nothing is pending.

The active set belongs to the segment from its first data beat to its end.
Width and tag travel with the segment's blocks into the segment buffer, and
each lane looks the scale up in the active table when it decodes the
quantizer index. The first data beat of a segment is therefore transferred
no earlier than cycle 3 after the previous segment's terminating beat, which
is after the previous segment's last block has looked up its scale (cycle 2).

Framing
~~~~~~~

Framing is by count. The active width gives the number of data beats
``ceil(60W/128)``, and the last counted beat is the segment's terminating
beat. ``s_axis_tlast`` is checked against the count:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``tlast`` on the last counted beat
     - normal segment
   * - ``tlast`` on an earlier data beat (early)
     - That beat terminates the segment. The bit stream after that beat
       reads as zero, so a block that it starts keeps its bits, and the
       error flag is set.
   * - no ``tlast`` on the last counted beat (late or missing)
     - The counted beat terminates the segment and the error flag is set.
       The data beats that follow are discarded up to and including the
       next data beat with ``tlast``.

A late ``tlast`` and a missing one cannot be told apart at the port, so both
follow the one rule of the last row. Configuration beats are never discarded
and never end a discard, and ``tlast`` on a configuration beat is ignored.

Every segment, good or flagged, leaves exactly 12 lines of W/8 beats.

Block payload
-------------

A block is decoded as a sequence of 42 symbol slots, one per cycle. The
payload is read as a bit string from bit 0 up. A symbol at bit offset p reads
payload bits p, p+1, ... as b0, b1, ...; bits at 160 and above read as zero.
Multi-bit fields are least significant bit first. A decoded offset above 160
sets the block's overrun flag, and decoding goes on regardless.

.. list-table:: Symbol slots
   :header-rows: 1

   * - slot
     - symbol
     - length in bits
   * - 0
     - quantizer index q, b0..b3
     - 4
   * - 1
     - CfL parameters, only in CbCr blocks: Cb scale b0..b3, Cb offset
       b4..b7, Cr scale b8..b11, Cr offset b12..b15, each signed
     - 16 (CbCr), 0 (luma)
   * - 2 to 9
     - significance code of group g = slot - 2, for scan positions 4g to 4g+3
     - 1, 2 or 6
   * - 10 to 41
     - level of scan position s = slot - 10, if significant
     - 0 if not significant, else 2, 4, 7, 10 or 18

Significance code:

.. list-table::
   :header-rows: 1

   * - bits
     - mask, written bit 3 to bit 0, bit i for scan position 4g+i
   * - ``b0`` = 0
     - 0000
   * - ``b0 b1`` = 1 0
     - 0001
   * - ``b0 b1`` = 1 1, then m0 m1 m2 m3
     - m3 m2 m1 m0 (any value, 0001 and 0000 included)

Level code, with sign bit S (1 for negative) and magnitude M:

.. list-table::
   :header-rows: 1

   * - prefix
     - length
     - S
     - M
   * - 0
     - 2
     - b1
     - 1
   * - 1 0
     - 4
     - b2
     - 2 + b3
   * - 1 1 0
     - 7
     - b3
     - 4 + b4..b6
   * - 1 1 1 0
     - 10
     - b4
     - 12 + b5..b9
   * - 1 1 1 1
     - 18
     - b4
     - b5..b17 (escape, 0 to 8191)

The level is -M if S is 1, else M, so it fits 14 bits signed.

Scan order
~~~~~~~~~~

Coefficients sit at column x (0 to 7) and row y (0 to 3) of the 8x4 block,
raster index 8y+x. Scan position s maps to the raster index below (an
up-right diagonal scan):

.. code-block:: text

   s      0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15
   index  0  8  1 16  9  2 24 17 10  3 25 18 11  4 26 19
   s     16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31
   index 12  5 27 20 13  6 28 21 14  7 29 22 15 30 23 31

A coefficient that is not significant is zero.

Reconstruction
--------------

All shifts of signed values are arithmetic (rounding toward minus
infinity). ``clip(v, lo, hi)`` saturates.

Dequantizer
~~~~~~~~~~~

With ``scale`` the active table's entry q (7 bits, unsigned), each level L
becomes ``C = clip((L * scale + 2) >> 2, -32768, 32767)``. A scale of 4 is
unity.

Inverse transform
~~~~~~~~~~~~~~~~~

The basis is the integer DCT-II of the HEVC family. ``T8[k][n]`` and
``T4[k][n]`` are the k-th basis function at sample n:

.. code-block:: text

   T8  k=0   64  64  64  64  64  64  64  64
       k=1   89  75  50  18 -18 -50 -75 -89
       k=2   83  36 -36 -83 -83 -36  36  83
       k=3   75 -18 -89 -50  50  89  18 -75
       k=4   64 -64 -64  64  64 -64 -64  64
       k=5   50 -89  18  75 -75 -18  89 -50
       k=6   36 -83  83 -36 -36  83 -83  36
       k=7   18 -50  75 -89  89 -75  50 -18

   T4  k=0   64  64  64  64
       k=1   83  36 -36 -83
       k=2   64 -64 -64  64
       k=3   36 -83  83 -36

Rows first, over x for each row y:
``E[y][n] = clip((sum_k T8[k][n] * C[y][k] + 64) >> 7, -32768, 32767)``.
This is the 7-bit rounding of the first pass in On Secondary Transforms for
Scalable Video Coding, Section 3.2. That section gives no basis, so the one
above is our statement of it, listed for the customer to confirm in
:doc:`integration`.

Then columns, over y for each column n:
``R[m][n] = clip((sum_k T4[k][m] * E[k][n] + 512) >> 10, -512, 511)``.

Luma samples are ``R + 512``, which lie in 0 to 1023.

Chroma from luma
~~~~~~~~~~~~~~~~

A CbCr block holds chroma line cy (0 to 3) of the area in row y = cy, with Cb
of chroma column cx at x = 2cx and Cr at x = 2cx+1. Let Y[r][c] be the
area's luma samples (rows 0 to 3 from the luma top block, rows 4 to 7 from
the luma bottom block). Then:

- ``A[cy][cx] = (Y[2cy][2cx] + Y[2cy][2cx+1] + Y[2cy+1][2cx] + Y[2cy+1][2cx+1] + 2) >> 2``
- ``mean = (sum of the 16 A + 8) >> 4``
- for each chroma sample, with the block's scale a and offset o of its
  component (4-bit signed, from slot 1):
  ``t = (a * (A[cy][cx] - mean) + 4) >> 3`` and
  ``sample = clip(512 + 4 * o + R[cy][x] + t, 0, 1023)``

Luma passes the predictor unchanged, with the same delay.

Output
~~~~~~

Every sample leaves in P010 form, ``sample << 6`` in 16 bits. A beat holds 8
samples of one line, sample j in bits 16j+15 to 16j. Luma line y holds the
segment's luma row y. A chroma line holds Cb and Cr interleaved
(Cb0 Cr0 Cb1 Cr1 ...), W samples. Each line is W/8 beats. A segment drains
luma lines 0 to 7, then chroma lines 0 to 3, with ``m_axis_tlast`` on the last
beat of every line and the sideband of :doc:`interface` on every beat.

Architecture
------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - input
     - ``crf_input``
     - beat registers at the port, acceptance rules, configuration decode,
       framing by count, 128-to-160-bit gearbox, zero padding
   * - configuration
     - ``crf_config``
     - pending and active sets
   * - dispatch
     - ``crf_dispatch``
     - block sequence number, kind, first and last marks, lane rotation,
       8-cycle load spacing, staging credits
   * - parse lane
     - ``crf_lane`` (x ``LANES``)
     - one symbol per cycle for exactly 42 cycles, levels at raster
       positions, scale lookup, staging words
   * - staging
     - ``crf_staging``
     - two ``fakeram7_64x256``, 64 block slots, reads in order
   * - dequantizer
     - ``crf_dequant``
     - level times scale
   * - transform
     - ``crf_idct_row``, ``crf_idct_col``
     - 8-point rows, then 4-point columns
   * - predictor
     - ``crf_cfl``
     - CfL for CbCr, luma level shift
   * - tile-to-raster
     - ``crf_raster``
     - six ``fakeram_256x64`` in two banks, block writes, drain reads
   * - output
     - ``crf_output``
     - output queue, ``m_axis`` registers
   * - wrappers
     - ``crf_sram_64x256``, ``crf_sram_256x64``, ``crf_clock_gate``,
       ``crf_reset``
     - macro, clock gate and reset pipeline instances

``LANES`` is a parameter of ``crf_pkg``, 4 or 5. It is set by the define
``CRF_LANES`` when given, else 4.

Planned size
~~~~~~~~~~~~

The block was estimated at about 50,000 cells with four lanes (18,000 in
the lanes, 20,000 in the transform, 12,000 in the rest). The synthesis of
run R2, on the frozen RTL of commit ``8583d40``, gives 114,421 standard cells
of 13,971 um2 beside the eight RAMs, 2.3 times the estimate. Layout adds
about 2,000 cells: in the release run R8 the final netlist holds 1,760
hold cells (R2: 10,189 hold buffers reported), the tree has 1,835 cells,
and the repairs replace most of synthesis's buffers by their own. The
routed block of run R8 has 116,450 cells (R6: 116,437; R3: 124,937). We keep the function and four lanes, so
these are the planned sizes.

Synthesis is hierarchical, and every unit has its own count:

.. list-table:: Cells after synthesis, run R2
   :header-rows: 1

   * - unit
     - instances
     - cells
     - area (um2)
     - share
   * - input
     - ``u_input``
     - 2,037
     - 249
     - 1.8%
   * - configuration
     - ``u_config``
     - 1,209
     - 163
     - 1.1%
   * - dispatch
     - ``u_dispatch``
     - 250
     - 32
     - 0.2%
   * - parse lanes
     - ``lane[0..3].u_lane``
     - 18,984 (4 x 4,746)
     - 2,288
     - 16.6%
   * - staging
     - ``u_staging``
     - 4,741
     - 595
     - 4.1%
   * - dequantizer
     - ``u_dequant``
     - 16,970
     - 1,988
     - 14.8%
   * - row pass
     - ``u_idct_row``
     - 31,383
     - 4,086
     - 27.4%
   * - column pass
     - ``u_idct_col``
     - 11,748
     - 1,369
     - 10.3%
   * - predictor
     - ``u_cfl``
     - 17,931
     - 2,138
     - 15.7%
   * - tile-to-raster
     - ``u_raster``
     - 6,813
     - 717
     - 6.0%
   * - output
     - ``u_output``
     - 2,339
     - 344
     - 2.0%
   * - reset and top level
     - ``u_reset``, port buffers
     - 16
     - 2
     - 0.0%
   * - total
     -
     - 114,421
     - 13,971
     - 100%

A unit's cells include its clock gates. Areas are standard-cell areas
without the RAMs, and shares are of the 114,421 cells.

The lanes came out close to the estimate (18,984 cells against 18,000). Four
is the smallest lane count the specification accepts, so the excess is not
in the lane count. Nearly all of it is in the back chain (dequantizer, both
transform passes and predictor), with 78,032 cells, 68% of the block. The
two transform passes have 43,131 cells against the 20,000 estimated. The
dequantizer and the predictor add 34,901, while the estimate gave 12,000 to
all units besides the lanes and the transform. The back chain takes a whole
block in each stage. The cycle budget gives the last block of a segment one
cycle in the dequantizer, two in each transform pass and one in the
predictor, and leaves 7 cycles to the latency limit. At four lanes a block
arrives only every 10.5 cycles, so the back chain is idle most of the time.
A row pass that took one row per cycle and a column pass that took one
column per cycle would add about 2 + 6 = 8 cycles, more than the margin.

- The dequantizer scales all 32 levels of a block in one cycle, with 32
  multipliers of a 14-bit level by the 7-bit scale (radix-4 Booth, four
  partial products each). Each coefficient also has two 15-bit comparisons
  against the clip limits of the scale. Most of its 749 flops are the
  512-bit coefficient register, and the Booth digits are kept in eight
  copies to bound their fan-out.
- The row pass, the largest unit, transforms all four rows at once. For each
  row and each sample pair n and 7 - n, the even and the odd part are
  carry-save sums of the coefficients times the basis constants, and each
  constant is one to four shifted copies of the coefficient. That makes 32
  trees with 336 copies of 25 bits. The carry-save sums are registered
  between its two stages (1,466 of its 1,852 flops), and the second stage
  holds the butterflies and 16 carry-propagate adders of 25 bits.
- The column pass forms four 4-point columns per cycle, in two cycles per
  block. Each of its 16 outputs is one carry-save tree of eight shifted
  24-bit copies and a constant, followed by a 24-bit adder. It has 37% of
  the cells of the row pass, because each output sums four products instead
  of eight and no carry-save sum is registered.
- The predictor forms the CbCr correction of all 32 samples in one cycle.
  Each sample has a product of the 4-bit scale and the 11-bit difference
  between its 2x2 average and the mean, rounded and added to the offset
  term, and then a clipped addition of the residual. Eight four-input
  adders form the averages and a 16-input adder the mean. Its 940 flops hold
  the 16 averages, the mean, the 32 bases of 12 bits and the 320-bit output
  register.
- The other units have 17,405 cells together. Staging (4,741) selects two
  256-bit words from four lanes and keeps the 64-entry flop file of scales
  and bank bits. Tile-to-raster (6,813) places the words of a block into
  three RAMs per step and forms the write and drain addresses.

Synthesis already inserts 8,403 buffers, and the block has 8,671 flops
against about 7,000 estimated, 3,927 of them in the back chain. The size
check of the sign-off counts 106,010 cells without buffers and ties, against
its bar of 150,000 (1.5 times the 100,000 of the sign-off limits), and
passes (runs R3, R6 and R8). The cell area is 13,971 um2 against about 6,000 um2
estimated, which sets the core at 39,850 um2 (:doc:`floorplan`).

Input acceptance
~~~~~~~~~~~~~~~~

Every input signal goes straight into a register, and ``s_axis_tready`` comes
from a register. The input looks at a beat before it takes it: a beat that
is presented is first captured, the acceptance rules are evaluated on the
captured copy in the next cycle, and ``s_axis_tready`` rises for one cycle
when the beat may go. AXI4-Stream holds a presented beat until it is
transferred, so the copy stays valid. A new beat is taken at most every
third cycle, about 42 bits per cycle, against 15 bits per cycle that four
lanes consume.

- A configuration beat is taken at once.
- A data beat that does not complete a block is taken when the gearbox has
  room.
- A data beat that completes a block is taken only if that block can enter
  its lane in the next cycle: the lane is free then, 8 cycles have passed
  since the previous load, and a staging slot is free. A beat completes at
  most one block.
- A terminating beat (the last counted beat, or an early ``tlast``) is taken
  only if, in addition, the segment's drain can start on time: no block is
  waiting in staging, of the two earlier segments on the segment's bank the
  older has drained, and with the output ready from cycle 0 the previous
  segment's beats would all leave before cycle 55 and the segment's bank
  would be free of the newer of the two by cycle 46 - 4 x LANES (30 with
  four lanes, 26 with five). Drains run in order, each from the later of its
  due cycle and the end of the drain before it, so both figures count every
  drain that still waits or runs up to that segment's. The RTL may be
  conservative here. A later acceptance only delays the segment; it never
  changes its latency.
- On an early ``tlast`` the blocks that the beat's data complete or start,
  then zero blocks, are dispatched from the captured copy while the beat
  waits, each under the rules above, and the beat is taken one cycle before
  the segment's last block enters its lane.
- The first data beat of a segment waits for the rule of the configuration
  section.

The block that a beat completes enters its lane in the cycle after the beat
is transferred, so the last block of every segment starts the same fixed
sequence.

Parse lanes
~~~~~~~~~~~

Lanes are loaded in a fixed rotation, lane ``seq mod LANES`` for block
sequence number seq, so they finish in block order. seq counts every block
dispatched since reset from 0, the zero blocks of an early ``tlast``
included. Loads are at least 8 cycles apart (8 x 5 = 40 is within 42), so
each later unit sees one block at a time. A lane is loaded in the cycle in
which it decodes its 42nd slot, so at full input the lanes never idle and
throughput is exactly ``LANES``/42 blocks per cycle.

Each cycle a lane takes a window of 24 bits at its bit offset, decodes the
symbol length and adds it to the offset. This loop is single-cycle. It has
no multicycle or false-path exception.

After slot 41 the lane holds 32 levels at their raster positions and its
header, and writes both staging words in one cycle.

Staging
~~~~~~~

Two ``fakeram7_64x256``, single port. RAM 0 holds word 0 of every block and
RAM 1 word 1, both at address ``seq mod 64``, so a block is written and read
in one cycle each and no RAM sees two accesses in a cycle.

Word 0 holds rows 0 and 1 and the block's header, word 1 rows 2 and 3 and
its CfL parameters. The level at raster index i sits in bits 14i+13 to 14i of
word 0 for i below 16, and in the same bits of word 1 for index 16+i.

.. list-table:: Staging word 0, bits 224 to 255
   :header-rows: 1

   * - bits
     - field
   * - 230 to 224
     - scale
   * - 232 to 231
     - kind: 0 luma top, 1 luma bottom, 2 CbCr
   * - 233
     - first block of the segment
   * - 234
     - last block of the segment
   * - 235
     - overrun
   * - 236
     - framing error of the segment (set on its last block)
   * - 241 to 237
     - area index
   * - 246 to 242
     - width code W/8 - 1
   * - 254 to 247
     - tag
   * - 255
     - bank (segment parity)

.. list-table:: Staging word 1, bits 224 to 255
   :header-rows: 1

   * - bits
     - field
   * - 227 to 224
     - Cb scale
   * - 231 to 228
     - Cb offset
   * - 235 to 232
     - Cr scale
   * - 239 to 236
     - Cr offset
   * - 255 to 240
     - zero

Dispatch takes a staging credit when it loads a lane and gets it back when
the block is read, so lane writes never wait. Reads go in sequence order, in
cycles without a write, at most one every third cycle, and only when the
block's bank holds no undrained earlier segment. 64 slots hold about 21 areas
of output back-pressure before the input stalls.

Each block's quantizer scale is also kept in a 64-entry flop file beside the
RAMs, and a register holds the scale of the slot at the read pointer. The
dequantizer takes the scale from that register in the cycle of the RAM read,
so only the levels come from the RAM's output. A write to the slot at the
read pointer loads the register too, because that block can be read in the
next cycle.

Dequantizer, transform and predictor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One block at a time, in a fixed pipeline: dequantizer, the row pass over all
four rows, the column pass over all eight columns, then the predictor. The
predictor keeps the 2x2 averages of the area's luma blocks and their mean,
which are complete before the area's CbCr block arrives. The mean register
is loaded only at the end of the cycle after a luma bottom block enters the
predictor, and it holds in every other cycle, reset included.

Tile-to-raster
~~~~~~~~~~~~~~

Six ``fakeram_256x64``: bank 0 is RAMs 0 to 2, bank 1 RAMs 3 to 5. Segment k
fills bank k mod 2 while the other drains. A RAM word holds four P010
samples, sample j in bits 16j+15 to 16j.

A bank holds 12 lines: luma lines 0 to 7 as lines L = 0 to 7, and chroma
lines 0 to 3 as L = 8 to 11, each of n = W/4 words w. Word (L, w) is stored in
RAM ``(w + L) mod 3`` of the bank, at address ``base(L, r) + floor(w/3)``,
where ``base(L, r)`` counts the words of lines 0 to L-1 in RAM r. At W = 256
each RAM holds exactly 256 words. A beat is words 2b and 2b+1 of its line,
which lie in two different RAMs. A block is 8 words (words 2a and 2a+1 of four
lines), split 3 + 3 + 2 over the RAMs at every width, so it is written in 3
cycles.

A segment's blocks are written only once its bank has drained the segment
before; a block that comes earlier waits in staging. At the terminating beat
no block waits there, and at most LANES + 1 blocks of the segment are not
yet written: one in each lane and one written into staging in the cycle
before. The beat is taken only if, with the output ready from then on, the
bank is free by cycle 46 - 4 x LANES (Input acceptance). Staging reads keep
three cycles apart and give way to a staging write, so those blocks are read
by cycle 45 and written by cycle 54. A segment may therefore terminate while
its bank still drains. The drain of a segment reads its first beat at cycle 55, after its
last block is written, one beat per cycle with the output ready. An
assertion checks that no drain starts before all 3W/8 blocks of its segment
are written. With the output stalled the drain starts later and the data stay
correct.

Cycle budget
~~~~~~~~~~~~

For the last block of a segment, with cycle 0 the transfer of its terminating
beat:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - terminating beat transferred into the gearbox
   * - 1
     - dispatch, lane payload register loaded at the end of the cycle
   * - 2 to 43
     - 42 symbol slots
   * - 44
     - staging write, both words
   * - 45
     - staging read
   * - 46
     - dequantizer (RAM data)
   * - 47 to 48
     - row pass
   * - 49 to 50
     - column pass
   * - 51
     - predictor
   * - 52 to 54
     - segment buffer write, 3 cycles
   * - 55
     - first drain read
   * - 56
     - read data into the output register
   * - 57
     - first beat on ``m_axis``

The last block is the segment's CbCr block, and every earlier block is
written at least 8 cycles before it. ``LATENCY`` is therefore 57, which
leaves 7 cycles to the limit of 64. Every register added on this path comes
out of that margin.

Clocks, reset and test
----------------------

There is one clock, ``clk``. Each lane, the transform, the predictor and the
raster logic sit behind their own clock gate (``crf_clock_gate``, test
enable ``scan_en``). Every clock gate is on while its unit is in reset. The
column pass's gate is on only then and in the two cycles that each block
spends in the column pass.

``rst_n`` is active low and synchronous. It is registered at the south edge
and reaches every unit through one more register stage. If rst_n is first
low in cycle t and first high again in cycle u, every unit is in reset from
cycle t+2 to cycle u+1. ``rst_n`` must stay low for at least two cycles (u
>= t+2). ``s_axis_tready`` and ``m_axis_tvalid`` are low in all those
cycles, because their registers take the reset one stage earlier. An input
beat transferred in cycle t or t+1 is lost. An output beat transferred then
is a valid beat of its segment, and the rest of that segment is not sent. A
source in reset may drop TVALID in cycle t while ``s_axis_tready`` is high;
no transfer takes place, and the input does not act on the beat. The block
then starts empty with the reset configuration. RAM contents are not reset,
and no stale word is ever read, because a drain only starts once its segment
is written.

Full scan uses the kit's ``SDFH`` flops, which have only QN, so chains
invert. Eight chains of about equal length are stitched by placement. The
scan ports stand in the RTL with ``scan_out`` tied low, and the flow connects
them. Shift runs at 100 MHz in mode ``shift``, in which ``scan_en`` is 1.
The RAMs are not in the chains.
