Royan-CRF interface
===================

Royan-CRF has one clock, one synchronous reset, an AXI4-Stream input on the
west edge, an AXI4-Stream output on the east edge, and scan ports on the
south edge. It has no software-visible registers. Its only settings arrive
in-band as configuration packets.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - west
     - block bit stream or configuration packet
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - beat presented
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - beat taken; from a register
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - last beat of a segment
   * - ``s_axis_tuser``
     - in
     - 1
     - west
     - 1 marks a configuration beat
   * - ``m_axis_tdata``
     - out
     - 128
     - east
     - 8 P010 samples of one raster line
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - beat presented; from a register
   * - ``m_axis_tready``
     - in
     - 1
     - east
     - beat taken
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - last beat of a raster line
   * - ``m_axis_tuser``
     - out
     - 13
     - east
     - sideband, below
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 8
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - chain outputs, tied low in the RTL

Both streams follow AXI4-Stream. A transfer happens in a cycle in which
``tvalid`` and ``tready`` are both high. ``m_axis_tvalid`` never falls and
``m_axis_tdata``, ``m_axis_tlast`` and ``m_axis_tuser`` never change while a
beat waits. ``s_axis_tready`` rises only while a beat is presented, one cycle
at a time, so a source must hold its beat as AXI4-Stream requires.

Configuration packet
--------------------

.. list-table:: ``s_axis_tdata`` of a beat with ``s_axis_tuser[0]`` = 1
   :header-rows: 1

   * - bits
     - field
     - after reset
   * - 4 to 0
     - width code c, W = 8(c+1)
     - 31 (W = 256)
   * - 7 to 5
     - zero
     -
   * - 15 to 8
     - output tag
     - 0
   * - 16+7q+6 to 16+7q
     - quantizer scale for index q = 0 to 15, unsigned, 4 is unity
     - 4

Output sideband
---------------

.. list-table:: ``m_axis_tuser``
   :header-rows: 1

   * - bits
     - field
   * - 7 to 0
     - tag of the segment
   * - 8
     - plane: 0 luma, 1 interleaved CbCr
   * - 11 to 9
     - line within the plane: 0 to 7 luma, 0 to 3 chroma
   * - 12
     - segment error: early, late or missing ``s_axis_tlast``, or a payload
       overrun in any block of the segment

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - configuration beat while a segment is entering
     - becomes pending, applies from the next segment
   * - two configuration beats before one segment starts
     - the later one wins
   * - configuration beat between data beats while a discard is running
     - taken as usual, applies from the next segment
   * - ``tlast`` on a configuration beat
     - ignored
   * - early ``tlast``
     - segment ends on that beat, zero blocks fill it, error flag set
   * - last counted beat without ``tlast``
     - segment ends there, error flag set, following data beats discarded up
       to and including the next ``tlast``
   * - payload overrun (offset past bit 160)
     - decoding goes on with zeros past bit 159, error flag set
   * - output stalled
     - drains start later, staging fills, then the input stalls; data stay
       correct and nothing is dropped
   * - lane write and staging read in one cycle
     - cannot happen: reads are held to cycles without a write
   * - block write and drain read on one segment-buffer RAM
     - cannot happen: a bank is written and drained in turn, never both
   * - ``rst_n`` low during a transfer
     - an input beat transferred in cycle t or t+1 is lost; an output beat
       transferred then is a valid beat of its segment, and the rest of that
       segment is not sent; the ports then stay idle until the block leaves
       reset

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block, from the mean clock arrival
   * - ``s_axis_*``
     - 424 ps input and output delay (the reference fetch unit sits far away)
   * - ``m_axis_*``
     - 377 ps input and output delay (the write-back DMA)
   * - ``rst_n``
     - 424 ps, as the west stream, because reset leaves the same control
       block
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - half the shift period, because the tester drives and samples at
       100 MHz

Every stream input goes into a register, and every stream output comes from
one. ``m_axis_tready`` goes through one level of logic into the output
registers' enables, as AXI4-Stream needs.

Reset
-----

There is one reset and one clock domain, so a reset always resets the whole
block. The spec's reset section gives the cycles. ``rst_n`` must stay low
for at least two cycles (u >= t+2). After reset the active
configuration is W = 256, tag 0 and unity scales, and the first beat
presented in the first cycle after ``rst_n`` rises is taken once the block
has left reset.

Latency
-------

With a free lane and no beat waiting on ``m_axis_tready`` from cycle 0 until
the segment's first beat, the first beat of a segment leaves exactly 57
cycles after its terminating beat was transferred (``LATENCY``), for every
segment. A segment whose drain met an output stall leaves later
with correct data.
