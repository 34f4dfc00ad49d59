=====================================
Mannar-RVD decoder specification
=====================================

Mannar-RVD decodes one compressed raw Bayer video stream for a cinema camera
playback chip. Compressed slices enter on a 64-bit AXI4-Stream, four parse
lanes decode them into dequantized coefficients, one shared inverse transform
turns each 8x8 block into samples, and each lane reassembles its slice into
mosaic rows, which leave on a second 64-bit AXI4-Stream. The chip carries two
instances, one per playback stream.

The block runs at 1.1 GHz (0.909 ns) on ``core_clk``. Control registers sit
on a 32-bit APB on ``apb_clk`` (100 MHz, asynchronous). The ports and
registers, and what a user sees at them, are given in the interface
description. This document gives the stream format, the arithmetic, the
structure and the physical plan.

This is release 2.2. It is release 2.1 with the handshake ports held closed
after every reset pulse, however short, until the logic reset has acted, and
with each slice's first-of-frame flag kept with its slice when the slice
carries spare words (see *Resets* and *Mosaic reassembly and output*).
Release 2.1 gates each memory's clock by its own accesses to cut power, and
is otherwise release 2.0. Release 2.0 is the speed grade for
a playback chip that decodes 8K DCI
(8192 x 4320) at 120 frames/s. That stream is 4.25 G samples/s, or 66.4 M
blocks/s, which at 16 cycles a block needs ``core_clk`` at 1.062 GHz. At
1.1 GHz the block decodes 68.75 M blocks/s, which leaves 3.6% for slice
headers and input gaps. Release 2.0 is a new implementation from synthesis
and a drop-in for release 1.3: the level, clocks, modes, port names, die
(257.418 x 161.730 um), pins and bump map are release 1.3's. Release 2.1 is a
drop-in for release 2.0 in the same way, with the same function, register
map and ``ID``, and release 2.2 is a drop-in for release 2.1.

=============================  ============================  ============================
item                           release 1.3                   release 2.0
=============================  ============================  ============================
``core_clk``                   1.0 GHz (1.0 ns)              1.1 GHz (0.909 ns)
blocks a second                62.5 M                        68.75 M
``EVENTS_SET``                 metal-only ECO of release     in the RTL
                               1.2's layout
``ID``                         0x52D50101                    0x52D50101
layout                         release 1.2's, changed in     built again from synthesis
                               metal
=============================  ============================  ============================

Release 1.3 added the write-only register ``EVENTS_SET`` at 0x01C, through
which software sets ``EVENTS`` bits, as a metal-only ECO of release 1.2. In
release 2.0 that change is part of the RTL. The register map and function
are release 1.3's, so ``ID`` keeps 0x52D50101 (see the interface description
for the version rule). The event crossing now toggles at once on an event
that follows a quiet interval, rather than on a free-running 32-cycle count,
so the delay from an event to ``irq`` no longer depends on the phase of that
count against ``apb_clk`` (see *Events*).

Release 2.1 gives each of the 28 memory clock pins a clock gate of its own,
opened only in the cycles that access that pin, and reads a coefficient
buffer word only when it holds a written coefficient (see *Clock gating*).
The kit's memory views charge every clock edge, so in release 2.0 each
memory clock pin cost about 2.96 mW whenever its unit gate was open, and the
memories' clock power was 53.4 mW of the 118.3 mW at TT (an estimate on the
typical-only memory views). Gated by access, the estimate for release 2.1 is
about 89 mW.

The split between an entropy-decoding front end and a separate inverse
transform, each with its own clock gate, follows the codec chip described in
*Module-wise dynamic voltage and frequency scaling for an H.264/MPEG-4 codec
LSI*, section "Architecture of the H.264/MPEG4 Audio/Visual Codec LSI". The
voltage scaling described there is not used.

Stream format
=============

Frames and slices
-----------------

A frame is a sequence of slices. A slice covers 128 x 16 mosaic pixels in the
RGGB Bayer pattern, which is 64 x 8 samples of each of the four colour planes.

=====  ===========  ==============================
plane  colour       mosaic position (row, column)
=====  ===========  ==============================
0      R            even, even
1      Gr           even, odd
2      Gb           odd, even
3      B            odd, odd
=====  ===========  ==============================

Each plane of a slice is eight blocks of 8 x 8 samples side by side, so a slice
holds 32 blocks. They are coded in plane order, block ``b`` (0 to 31) being
plane ``b >> 3`` and block column ``b & 7``.

A slice on ``s_axis_`` is one header word followed by its payload words, and
``s_axis_tlast`` is set on its last word (on the header itself when the payload
is empty).

==========  =======================================================
bits        header field
==========  =======================================================
63:48       marker, 0x52D5
47:32       slice number, carried for software and not used
31          first slice of a frame
30:16       reserved, written 0 and ignored
15:0        payload length in 64-bit words
==========  =======================================================

The payload is a bit string read from bit 63 of its first word downwards,
then bit 63 of the next word, and so on. The codes of the 32 blocks follow one
another with no alignment. The bits after the last code of block 31 up to the
end of its word are padding and are ignored. Words after the word that holds
the last code (spare words) are skipped without an error.

Block codes
-----------

A block is decoded from scan position ``pos = 0`` with the Rice parameter
``k = 2``. Codes alternate between level codes and run codes:

* The first code of a block begins with a 4-bit scale index ``s``, followed by
  a level code.
* A level code is ``q`` zero bits and a one bit, then ``k`` bits ``r``, then a
  run flag ``F``. The unsigned value is ``u = (q << k) | r``. When ``q`` is 12
  the code is an escape: the one bit is followed by ``u`` as a 13-bit field
  (``k`` is not used) and then ``F``. More than 12 leading zeros is an invalid
  code.
* The level is ``v = u >> 1`` for even ``u`` and ``v = -((u + 1) >> 1)`` for
  odd ``u``, so ``v`` lies in -4096 to 4095. The level is placed at ``pos``,
  and ``pos`` advances by one.
* After every level code ``k`` is updated. It rises by one (at most to 7) when
  ``q >= 3``, escapes included. It falls by one when ``q = 0``, ``k > 0`` and
  the first bit of ``r`` is 0. Otherwise it is unchanged.
* When ``F = 1`` the next code is a run code: ``n`` zero bits, a one bit and
  ``n`` bits ``b`` (exp-Golomb of order 0), with ``n`` at most 5. The run covers
  ``z = (1 << n) + b`` zero positions (at least one), and ``pos`` advances by
  ``z``.
* The block ends when ``pos`` reaches 64. A level code at position 63 must have
  ``F = 0``.

Positions that no level reaches are zero. The longest code is 31 bits (a
first code with an escape), so a block is at most 64 codes.

Scan position ``pos`` maps to the raster index ``i = ZIGZAG[pos]`` by the usual
8 x 8 zig-zag order (0, 1, 8, 16, 9, 2, 3, 10, 17, 24, ...), and the raster
index gives the vertical frequency ``u = i >> 3`` and the horizontal frequency
``v = i & 7``.

Decode faults
-------------

A slice is malformed when its marker is wrong, when its header length
disagrees with the words delivered through ``tlast``, or when its codes are
wrong: a code that needs bits past the slice's last word, an invalid level
prefix, a run prefix longer than 5, a run that takes ``pos`` past 64, or
``F = 1`` at position 63.

* A wrong marker: the payload words are dropped and the lane outputs a slice
  of zero coefficients. ``EVENTS.MARKER`` is set, the length is not checked,
  and the slice never starts a frame.
* A wrong length: the slice is decoded from the words actually delivered.
  ``EVENTS.LENGTH`` is set.
* A code fault: the faulting code and all later codes of the slice are
  discarded. Coefficients written before the fault stay, and every other
  coefficient of the slice is zero. ``EVENTS.DECODE`` is set. An empty payload with a good marker is a code fault. The next slice of
  the lane starts at its own first word.

Every malformed slice still produces its 512 output beats, in stream order,
except a first slice after a core reset whose header has a wrong marker, which
the dispatch drops with no output and no event (see Dispatch).

Dequantization
--------------

Each lane holds a weight table of 64 entries, one for each raster index, each
with a 7-bit weight for each plane (entry bits ``7p+6:7p`` for plane ``p``).
The scale index selects a multiplier from this fixed table:

=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
s      0    1    2    3    4    5    6    7    8    9    10   11   12   13   14   15
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
SCALE  16   18   20   23   25   29   32   36   40   45   51   57   64   72   81   91
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

The table is ``round(16 * 2^(s/6))``. The coefficient at raster index ``i`` is

``c = clip16((v * W[i][p] * SCALE[s] + 128) >> 8)``

where ``>>`` is an arithmetic shift and ``clip16`` limits to -32768 to 32767.
A weight of 16 and a scale index of 0 give ``c = v``.

Inverse transform
-----------------

The kernel is the 8-point integer transform of H.264's 8 x 8 profile. The
two passes run in the reverse of H.264's order, so samples can differ from
H.264's by one. For an input vector ``d[0..7]`` the kernel computes, with
arithmetic shifts::

  a0 = d0 + d4              a4 = d0 - d4
  a2 = (d2 >> 1) - d6       a6 = d2 + (d6 >> 1)
  b0 = a0 + a6              b2 = a4 + a2
  b4 = a4 - a2              b6 = a0 - a6
  a1 = -d3 + d5 - d7 - (d7 >> 1)
  a3 = d1 + d7 - d3 - (d3 >> 1)
  a5 = -d1 + d7 + d5 + (d5 >> 1)
  a7 = d3 + d5 + d1 + (d1 >> 1)
  b1 = a1 + (a7 >> 2)       b7 = a7 - (a1 >> 2)
  b3 = a3 + (a5 >> 2)       b5 = (a3 >> 2) - a5
  x0 = b0 + b7   x1 = b2 + b5   x2 = b4 + b3   x3 = b6 + b1
  x4 = b6 - b1   x5 = b4 - b3   x6 = b2 - b5   x7 = b0 - b7

The row pass applies it along ``u`` for each horizontal frequency ``v`` (one
stored row of the transposed block), giving ``g[y][v]``. The column pass
applies it along ``v`` for each output row ``y``, giving ``h[y][x]``. The
sample is

``sample = min(max((h[y][x] + 32) >> 6, 0), CLIP)``

with ``CLIP`` from the frame setup. No intermediate value is rounded or
limited: the row pass needs 20 bits and the column pass 24 bits for any
16-bit input.

Mosaic order
------------

Mosaic row ``m`` (0 to 15) of a slice takes plane row ``y = m >> 1`` of
planes ``a = 2 * (m & 1)`` and ``a + 1``. Pixel ``X`` of the row (0 to 127) is
sample ``X >> 1`` of plane ``a`` for even ``X`` and of plane ``a + 1`` for odd
``X``. A slice leaves as 512 beats, row by row, four pixels a beat, the
leftmost in bits 15:0. ``m_axis_tlast`` marks beat 512 and ``m_axis_tuser``
marks beat 1 of a slice whose header had the first-of-frame bit and a good
marker.

Structure
=========

.. table:: Units

   ================  =====  ===========================================================
   unit              count  function
   ================  =====  ===========================================================
   rvd_dispatch      1      input boundary, header check, slice to lane, payload writes
   rvd_lane          4      bit window, entropy decoder, dequantizer, coefficient buffer
   rvd_idct          1      shared inverse transform, round-robin over the lanes
   rvd_mosaic        4      reassembly into two slice buffers, drain in mosaic order
   rvd_output        1      slices in stream order onto ``m_axis_``
   rvd_core_ctrl     1      core-side control: enable, setup capture, idle, weight port,
                            event toggles, reset flag
   rvd_apb           1      registers, weight access handshake, interrupt (``apb_clk``)
   ================  =====  ===========================================================

``LANES`` is 4. The memories, clock gates, synchronizers and reset
synchronizers sit behind the wrappers ``rvd_ram_bitbuf``, ``rvd_ram_weights``,
``rvd_ram_coef``, ``rvd_ram_slice``, ``rvd_clock_gate``,
``rvd_ram_clock_gate``, ``rvd_sync`` and ``rvd_reset_sync``.

The planned size is 67,300 standard cells after synthesis (67,332 at RTL
freeze, 9,119 um2), with 12,901 flops and the 20 memories. The first estimate
of about 50,000 cells did not count the lanes' and mosaic units' wide
pipelines, each lane with its mosaic unit being about 10,900 cells. Four lanes
stay, because one block every 16 cycles on dense content needs four lanes of
one code a cycle (see "Rates"), and each lane brings its own five memories. A
synthesis of the same script with the top's ``LANES`` set to 3 gave 56,387
cells (7,675 um2), still above the first estimate, and with only the top
changed it is a size estimate, not a working design.

Slice to lane
-------------

Slice ``n`` is the n-th slice accepted since the core reset ended, malformed
slices included, counted from 0. It goes to lane ``n mod 4``, and
``rvd_output`` takes slices from lanes 0, 1, 2, 3, 0, and so on from the same
reset. The header's slice number never selects a lane.

Dispatch
--------

``s_axis_`` enters through a two-entry skid buffer of flops, so
``s_axis_tready`` comes from a flop. The dispatch reads the header, picks the
lane, and writes each payload word into that lane's bit buffer as soon as one
entry of the lane's ring is free. It never waits for room for a whole slice.
It counts the payload words, and at ``tlast`` it sends the lane a slice
descriptor. A slice with a wrong marker writes no words: its descriptor alone
tells the lane to output zeros.

When ``CTRL.ENABLE`` is seen low, the dispatch accepts no further header;
a slice already started is taken to its ``tlast``. After a core reset the
dispatch drops every word through the next ``tlast`` unless the first word it
sees is a header with a good marker, so that the DMA's unfinished slice makes
no slice.

Bitstream bus (dispatch to lanes, one or two flop stations)

=================  ====  ======================================================
signal             bits  meaning
=================  ====  ======================================================
bs_valid           1     a beat
bs_lane            2     target lane
bs_data            64    payload word
bs_write           1     bs_data is a payload word for the ring
bs_last            1     last beat of the slice; carries the descriptor
bs_marker_error    1     with bs_last: marker was wrong, no words were written
bs_length_error    1     with bs_last: header length disagreed with tlast
bs_frame_start     1     first slice of a frame, on every beat of the slice
=================  ====  ======================================================

A slice with an empty payload, or a wrong marker, is one beat with
``bs_write = 0`` and ``bs_last = 1``. Each lane returns to the dispatch the
count of ring entries it has freed and the count of descriptors it has
retired (wrapping counters), through the same number of stations; the
dispatch keeps a lane's ring and descriptor queue from overflowing with them.

Parse lane
----------

The lane's ring is the 128 x 64 bit buffer. Beside it the lane keeps its
descriptor queue in flops (four entries: end address, empty and marker
error). The end-mark compare of a word against the
current descriptor is made when the word is read ahead, outside the pointer
loop, and travels with the word as a ``last`` tag.

The window holds two words and a 6-bit bit pointer into the first. Two more
words are read ahead, so that neither a word crossing nor the move to the next
slice waits for the memory. In one cycle the lane extracts 32 bits at the
pointer, counts leading zeros, finds the code length, adds it to the pointer
and selects the next window; the ``k`` update runs beside it. Nothing else
enters that loop. When the last code of a slice is decoded, the lane moves to
the first word of the lane's next slice in the same cycle, so padding costs
no cycle. A code fault is registered and applied one cycle later, which
discards that cycle's decode.

Each code gives at most one level. The dequantizer reads the weight table one
cycle ahead of the multiply, multiplies in three stages, and writes the
coefficient into the 64 x 64 coefficient buffer as one 16-bit lane of a word,
with the bit mask. The buffer has four block slots of 16 words. A block is
stored transposed: word ``16 * slot + 2 * v + (u >> 2)`` holds the four
coefficients of column ``v`` and rows ``4 * (u >> 2)`` to ``+3``, row
``u & 3`` in bits ``16 * (u & 3) + 15`` down. Each slot has a 64-bit written
map in flops; a position never written in the block reads as zero, applied at
the lane's read station.

A block is complete when its last code has left the dequantizer. The lane
then offers it to the transform, with the block number within the slice.

Coefficient bus (lane to transform)

================  ====  ==========================================================
signal            bits  meaning
================  ====  ==========================================================
cb_ready          1     lane to transform: at least one complete block is waiting
cb_start          1     transform to lane: send your oldest complete block now
cb_valid          1     lane to transform: a word of the block follows
cb_data           64    four coefficients of one transposed word, map applied
================  ====  ==========================================================

After ``cb_start`` the lane sends the block's 16 words on 16 consecutive
cycles, in address order, with a fixed delay, and frees the slot.

Inverse transform
-----------------

The transform starts a block only when a lane offers a complete block and
that lane's mosaic unit has room in its filling slice buffer for it, and
picks among such lanes round-robin. Once started, a block never stalls. The
row pass takes one column of coefficients every two cycles, and its results
fill one of two 64-entry flop transpose banks. When a bank is full the column
pass reads it and emits the four samples of half a block row a cycle, for 16
cycles, while the row pass fills the other bank. A new block can start every
16 cycles.

Result bus (transform to all mosaic units, one or two stations)

===========  ====  =================================================
signal       bits  meaning
===========  ====  =================================================
rs_valid     1     a beat
rs_lane      2     the lane whose block this is
rs_data      64    samples x = 0..3 or 4..7 of one row, x = 0 in 15:0
===========  ====  =================================================

A block is 16 beats: row 0 left half, row 0 right half, row 1, and so on.

Block latency
-------------

The latency of a block is the number of cycles from the cycle in which the
first coefficient-buffer read of the block is issued to the cycle in which the
first slice-buffer write of that block is issued. It is the same for every
block, at most 33, and at least 16, since the first sample row needs all 16
coefficient words of the block. The core measures it on every block and keeps the
lowest and highest value since reset in ``LATENCY`` (interface description).
The sustained workload of the testbench (``+test=workload``, 140 words a
slice) measures 28 cycles on every block and 16.00 cycles a block, in the
bench run of sign-off run release-2.

Mosaic reassembly and output
----------------------------

Each lane has two 256 x 128 slice buffers. One fills while the other drains.
Word ``64 * p + 8 * y + c`` holds samples 0 to 7 of row ``y`` of the block in
column ``c`` of plane ``p``, sample ``x`` in bits ``16 * x + 15`` down. The
mosaic unit joins two result beats into one word and writes every second
cycle. A slice buffer is ready to drain once its 32 blocks are written.
The unit queues each slice's first-of-frame flag, which the lane passes on
with the slice's first beat, until the slice is drained. The queue has eight
entries, since a lane holds at most seven slices from first beat to drain:
one arriving, four with descriptors and two in the slice buffers.

The drain reads the words of planes ``a`` and ``a + 1`` for one block column
and row, and emits four beats from them, so it reads every second cycle.
``rvd_output`` pulls beats from the mosaic unit of the lane whose turn it is,
at most one a cycle, through credits that cover the pixel bus stations, and
keeps a FIFO in front of ``m_axis_`` so that backpressure never loses a beat.
It moves to the next lane's slice without a lost cycle.

Rates
=====

A slice is 32 blocks and 512 beats, so the output needs 16 cycles a block.
The transform takes 16 cycles a block. A lane decodes one code a cycle, so a
block takes at most 64 cycles and the four lanes give one block every 16
cycles on dense content, with no cycle lost at a block or slice boundary.

The input is the other bound. A lane's ring must take most of the lane's next
slice while the lane still decodes the current one, or the dispatch stalls
on it and the other lanes starve. The full-rate payload limit is derived in
the section "Payload limit" from a cycle count of the reference model.

Payload limit
-------------

On dense content a lane takes 2048 cycles a slice, so the four lanes start
slices 512 cycles apart on average. The dispatch writes slices in stream
order and cannot pass a lane whose ring is full. A slice of ``P`` words fits
a 128-word ring beside the rest of the lane's current slice only once the lane
has consumed ``P - 128`` words of the new slice, so the dispatch finishes
writing slice ``n`` about ``X = 2048 * (1 - 128 / P)`` cycles after its lane
started on it. Only then can it give slice ``n + 1`` its first words, which
must reach the next lane's window about ``d = 8`` cycles later (header,
bitstream station, ring write and read-ahead). The four gaps between lane
starts add up to 2048 cycles, so full rate needs ``4 * (X + d) <= 2048``,
which holds up to 169 words. Up to 128 words a whole slice fits a ring and the
dispatch never waits for a lane.

The reference model's cycle count adds the pipeline delays of the structure
above: a block latency of 33 cycles, four coefficient slots
and two slice buffers per lane, a ring entry freed only when the pointer has
left its word, and the freed count seen by the dispatch three cycles later.
Each row below is three streams of 48 different dense slices (64 codes in
every block) of exactly that payload, measured from the last beat of slice 15
to the last beat of slice 47.

=====  ==============  ==========================  ========================
words  bits per pixel  cycles per block (average)  cycles per block (worst)
=====  ==============  ==========================  ========================
100    3.1             16.000                      16.000
128    4.0             16.000                      16.000
140    4.4             16.000                      16.000
150    4.7             16.005                      16.016
160    5.0             16.000                      16.001
165    5.2             16.010                      16.016
170    5.3             16.132                      16.147
175    5.5             17.398                      17.493
200    6.3             23.293                      23.323
=====  ==============  ==========================  ========================

Above 128 words the lanes reach their spacing by waiting for their first
words, and a wait that shifts the lane whose slice the output needs next, or
its turn at the transform, is never made up, because the lanes, the transform
and the output all run at exactly 16 cycles a block on dense content. The
model loses 0 to 30 cycles this way over 48 slices, which is at most 0.02
cycles a block.

The full-rate payload limit is 140 words a slice (4.4 bits a pixel), the
largest payload at which the cycle count loses no cycle on any stream tried.
From 150 to 165 words the lanes settle with a loss of up to 0.016 cycles a
block, and above the 169-word bound the rate falls quickly. The sustained
workload runs at the limit.


Control
=======

``rvd_apb`` holds the registers on ``apb_clk``. ``rvd_core_ctrl`` holds their
core-side counterparts on ``core_clk``. Only the crossings listed below join
the two domains.

=========================  ==========  ===================================
crossing                   scheme      held stable by
=========================  ==========  ===================================
CTRL.ENABLE                two flops   level
IDLE                       two flops   level
core reset flag            two flops   level, stretched to 32 cycles
events (error, frame)      two flops   toggle for each event kind
frame setup                qualified   writable only while stopped and idle
weight request             two flops   four-phase request and acknowledge
weight address, data       qualified   held while the request is high
read data                  qualified   held while the acknowledge is high
=========================  ==========  ===================================

Enable and frame setup
----------------------

When the core sees ``ENABLE`` high after it was low, it first lets every
accepted slice drain (the core is idle), then captures the frame setup, waits
four cycles and checks that ``ENABLE`` is still high, and only then lets the
dispatch accept a header. If ``ENABLE`` has fallen by then, the capture is
discarded. An APB reset therefore never changes the setup of a slice already
accepted.

When the core sees ``ENABLE`` low, the dispatch stops at the next slice
boundary. The core reports ``IDLE`` when it sees ``ENABLE`` low, the dispatch
is between slices and no block is left in any lane, the transform, a slice
buffer or the output FIFO.

Weight access
-------------

Weight accesses from APB cross by a four-phase handshake. The APB side sets
its address, data and direction flops, then raises the request. The core
captures them when it sees the request high, and takes a new request only
after it has seen the request low once since its own reset ended. It writes
the entry into all four weight tables, or reads the copy that the address
selects, and raises the acknowledge with the read data held. The APB side
completes the access, drops the request, and waits for the acknowledge to fall
before it starts another access. ``PREADY`` stays low until then.

An access is allowed only while ``ENABLE`` is 0 and ``IDLE`` is 1. A refused
access ends with ``PSLVERR`` and changes nothing.

The core raises a reset flag while its reset is asserted and for 32 cycles
after it ends, so that the APB side sees even a short reset. A weight access
that starts while the APB side sees the flag, or that is outstanding when it
sees the flag, ends with ``PSLVERR``. A write ended this way may already have
changed the entry in some or all of the four copies, so software must write it
again before it sets ``ENABLE``.

The same handshake reads the core's status registers (``LATENCY``,
``SLICES``), which are allowed at any time.

After its own reset the APB side raises no request until the four cycles in
which it drops events (see Events) have passed, so that the acknowledge's
synchronizer has refilled. An access that begins in that time waits for it
(*Mannar-RVD interface*, section Registers, gives the cycles that this adds).

Events
------

Each event kind crosses as a toggle, which the APB side synchronizes one
flop deeper than the core reset flag. A toggle that a core reset clears
therefore always arrives while the flag is seen. The APB side drops every
event while it sees the flag and for the first four ``apb_clk`` cycles after
its own reset, while the synchronizers refill. A change of a toggle outside
that mask sets the event's ``EVENTS`` bit.

The core toggles an event kind in the cycle after the event when it has made
no toggle in the last 34 cycles. Events that come sooner are gathered and
toggle together 34 cycles after the last toggle. A toggle level so lasts at
least 30.9 ns, which the APB side samples on at least three edges.

A write of ``EVENTS_SET`` is ORed into ``EVENTS`` after the mask, so it sets
its bits at any time, during a core reset and in the first access after an
APB reset too. It is one term more in the address decode and one OR term into
each of the four ``EVENTS`` bits, and needs no flop. A write of 1 to
``EVENTS`` clears a bit, and an event in the same cycle wins. ``irq`` is a
flop that follows ``EVENTS`` and ``IRQ_ENABLE`` one ``apb_clk`` cycle later.

Resets
======

Each clock domain has one reset synchronizer of two ``DFFASRHQNx1`` flops,
which asserts at once and deasserts on the clock, followed by two ordinary
flops. ``s_axis_tready``, ``m_axis_tvalid`` and ``apb_pready`` are ANDed after
their flops with both outputs. The first closes them at once, and the second
holds them closed through the first edge at which the logic reset acts, also
after a pulse with no clock edge in it, which releases the first output on the
edge at which the second falls. The second output, retimed at assertion and at
release, drives every logic reset, clock-gate enable and memory enable, so
that no flop or memory sees the asynchronous edge. Logic resets are
synchronous to it, because ASAP7's scan flops have no asynchronous reset. In
``test_mode`` both outputs are taken from the reset port.

=================  ==========================================================
reset              effect
=================  ==========================================================
core_rst_n alone   clears every slice in flight; ``s_axis_tready`` and
                   ``m_axis_tvalid`` low until ready again; an output slice
                   in progress is cut short; weight tables kept; the APB side
                   ends an outstanding weight access with ``PSLVERR``; with
                   ``ENABLE`` still 1, the core captures the setup again once
                   it is ready and goes on taking slices
apb_rst_n alone    registers to their defaults (``ENABLE`` 0); ``apb_pready``
                   low while it lasts; accepted slices finish with the setup
                   they were accepted with
=================  ==========================================================

Clock gating
============

Each unit has a coarse clock gate (``rvd_clock_gate``, on ``ICGx1``): the
dispatch, each lane, the transform, each mosaic unit and the output. A gate's
enable is computed on the free-running clock as the unit's busy signal, or a
wake term from the unit upstream raised at least one cycle before its data
arrives, or the domain's logic reset.

==============  ========================================================
unit            wake term
==============  ========================================================
dispatch        ``s_axis_tvalid`` at the boundary flop
lane            a bitstream beat for the lane, a weight request
transform       a lane offering a complete block
lane read port  the transform's block start for that lane
mosaic          the transform's block start for that lane; a drain pull
output          a mosaic unit with a complete slice
==============  ========================================================

Boundary flops and the control of each gate stay on the free-running clock,
and a memory is clocked from a gate that is open for all its accesses. The
gates' test enable is ``scan_en``.

Behind the unit gates, each memory clock pin has a gate of its own
(``rvd_ram_clock_gate``, on ``ICGx8DC``) inside the memory's wrapper. Its
enable is the request that drives the pin's own enable, and the memory pin
keeps that enable too, so a gate held open changes only power.

==================  ==========  ==========================================
memory              pin         gate enable
==================  ==========  ==========================================
slice buffer        ``clk``     ``ce``: a fill write, or a drain read of
                                plane a or plane a + 1
bit buffer          ``wclk``    ``wen``: a payload word written
bit buffer          ``rclk``    ``ren``: a word read ahead into the
                                decoder's queue
coefficient buffer  ``wclk``    ``wen``: a coefficient written
coefficient buffer  ``rclk``    ``ren``: a word of the block being sent
                                that holds a written coefficient
weight memory       ``clk``     ``ce``: a weight read for a level code, or
                                an APB weight access
==================  ==========  ==========================================

Each enable is high exactly in the cycles with an access whose result is
used. The read station clears each lane of a coefficient word that the
written map leaves out, so a word with no written coefficient is not read.
The memory gates drive a 25 fF clock pin, where ``ICGx1`` would give about
187 ps of slew at TT, so they use ``ICGx8DC`` (about 26 ps).

The memory gates' test enable is tied low. No scan flop is clocked behind
them, so scan shift needs no memory clock. During shift a memory is clocked
only when the shifting flops happen to raise its enable, and its contents
and read data do not matter, because the memories are not scanned and no
capture result is taken from them. In capture the memories are clocked as
in normal operation. The scan shift simulation through every chain and the
four-state simulation pass with the gates in place.

Scan
====

Scan is full. Every flop except the four ``DFFASRHQNx1`` reset-synchronizer
flops is a scan flop (``SDFHx1``, whose ``QN`` output inverts the chain). The
flow stitches eight chains by placement: seven on ``core_clk`` and one on
``apb_clk``. A synchronizer's stages are stitched next to each other, no
chain ends on a first stage, and no chain mixes clocks. The macros are not
scanned.

A scan link has no logic, so its hold slack is the clock-to-output delay
less the skew between its two flops. The chains are therefore ordered by
clock tree. At stitching, each clock's flops are taken tree by tree (the
free-running tree and each clock gate's tree, from west to east by their
centre) and within a tree along vertical strips, then cut into chains of
equal length. Once the tree is built, the flops of each run on one tree are
regrouped by leaf net, each leaf where its first flop stood, with a
synchronizer's stages kept together and each chain's last flop kept last.
Only the few links where a chain passes from one tree to the next then join
two trees, and most links join two flops of one leaf. The clock tree stage
reports the links by kind and lists those between trees.

Memories
========

=========================  ===================  =====  =============  =========
memory                     macro                count  size (um)      area um2
=========================  ===================  =====  =============  =========
bit buffer 128x64 1R1W     fakeregfile_128x64   4      8.36 x 33.60   1,124
weights 64x28 1RW          fakeram7_64x28       4      14.63 x 6.00   351
coefficients 64x64 1R1W    fakeregfile_64x64    4      8.36 x 28.00   936
slice buffer 256x128 1RW   fakeram_256x128      8      16.72 x 84.00  11,236
total                                           20                    13,647
=========================  ===================  =====  =============  =========

Every macro sits behind its wrapper, with a simulation model of the project's
own whose ports match the LEF. The register files read on ``rclk`` when
``ren_in`` is high and write on ``wclk`` when ``wen_in`` is high, bit by bit
under ``wmask_in``. The single-port memories act on ``clk`` when ``ce_in`` is
high, writing when ``we_in`` is high, and give read data one cycle later.

Their Liberty views are typical only (0.7 V, 25 C: 218 ps clock to output,
50 ps setup and hold). The kit's own LVT cells slow by 1.37 (``INVx1``) to
1.44 (``SDFHx1`` clock to output) from the typical to the slow corner, as a
mean over each delay table. A memory read is a clocked arc like the flop's,
so the constraints derate the macros' late arcs and checks by 1.44 at the slow
corner, which puts a macro read at about 314 ps, and by 10% elsewhere.
Every figure that depends on the macros' timing is an estimate.

Floorplan
=========

The first synthesis of the full RTL gave 9,209 um2 of standard cells beside
13,599 um2 of macros, as that synthesis counted them. At 56% utilization,
cells and macros over the core, the core is 40,729 um2. The macros' LEF
outlines come to 13,647 um2, which puts the start at 56.1%. At 1.6:1 that is 591 rows of
0.27 um (159.57 um) by 4,727 sites of 0.054 um (255.26 um). With a 1.08 um
margin the die is 257.42 x 161.73 um. The outline is fixed at RTL freeze.

The four lanes are columns of a quarter of the core width (63.8 um), lane 0
at the west.

* North edge: each lane's two slice buffers, mirrored (MY) on the west and
  unmirrored (R0) on the east, so that their pins face the 26 um channel
  between them, where the mosaic unit sits.
* South edge: each lane's bit buffer (MY) at the west of its column, its
  coefficient buffer (R0) at the east, and the weight memory (R0) at the
  column's centre, with the lane logic between them.
* Corridor between the rows (about 35 um): the dispatch at the west end, the
  transform at the centre, the output at the east end.
* Pins: ``s_axis_`` on the west edge and ``m_axis_`` on the east edge, both at
  the corridor's height; APB, scan, resets and test controls in the gaps of
  the south edge between the south macros, with ``core_clk`` and ``apb_clk``
  at its centre. The pins that nothing loads at the floorplan (``scan_in``,
  whose chains are stitched after placement, and the unread ``apb_pwdata``
  bits 28 to 31) go in the first gap west of the clocks, since the pin placer
  would otherwise stack them at the south-west corner.

The bus stations are placed by the floorplan script. Each unit is found by
the mean position of its memories' signal pins, or by its ports where it has
none (the dispatch by ``s_axis_``, the output by ``m_axis_``, the core
control by the APB pins). The transform is taken at the centre of the
corridor and a mosaic unit at the mouth of its channel. Each station rank of
a bus whose farthest sink lies more than a third of the width from its
source is held in a small square region at about 50% density. The last rank
goes where the larger of its reach to the farthest sink and its share of the
way from the source is least, and earlier ranks are spaced evenly before it.
The bitstream's station thus sits between the dispatch and the lanes. The
weight bus's first rank sits between the core control and the weight
memories, and its second rank is in each lane, held in the same way on the
way from the first rank to the lane's memory. A lane takes every weight write but only
the reads of its own copy, so that synthesis keeps the four lanes' ranks
apart. The result bus is left to the placer, because its capture
registers follow the slice buffers' data pins up the whole height of every
channel, and so are the buses that span less than a third of the width.

A macro is placed only R0 or MY, on a row whose M4 tracks meet its pins (rows
4, 12, 20 and so on, since the rows are 0.27 um and the tracks 0.048 um).
Every macro has a 2 um keep-out. No band of reduced density is held beside
the macro pins. Such bands made the global placer diverge, and the legalizer
took them as full blockages, so they would have had to be lifted in every
stage that places cells. The hold buffers at the memory inputs find room in
the channels at the placed utilization. Signals route on M2 to M7. M1 stays
inside the cells, and M8 and M9 carry only power.

Spare cells
-----------

Spare cells let you make a functional fix after tape-out by changing metal
and vias only. They are placed in clusters, each holding the kinds below. A
cluster is sized for one fix of the usual size (a flop and two to four gates)
twice over, with the polarity and reset gates that the kit's scan flop needs.

=======  ====================  =====  =============================================
kind     cell                  count  use
=======  ====================  =====  =============================================
nand2    NAND2x1_ASAP7_75t_L   4      decodes and enables
nor2     NOR2x1_ASAP7_75t_L    4      decodes and enables
inv      INVx2_ASAP7_75t_L     4      polarity, since the scan flop has only QN
ao21     AO21x1_ASAP7_75t_L    2      set and hold terms
oa21     OA21x2_ASAP7_75t_L    2      a clear by the domain's synchronized reset
xor2     XOR2xp5_ASAP7_75t_L   1      a bit compare
mux      AO22x1_ASAP7_75t_L    2      a 2:1 multiplexer with an inverter on the select
buf      BUFx4_ASAP7_75t_L     1      a long new net
flop     SDFHx1_ASAP7_75t_L    2      a new state bit
tie      TIELOx1_ASAP7_75t_L   6      the spare inputs, at most 8 on each
=======  ====================  =====  =============================================

The kit has no multiplexer cell, so the AO22 serves as one. A cluster holds 28
cells and 2.80 um2 and packs into four rows of about 3.5 um around its site.

The spare flops are the design's scan flop. The kit has no scan flop with a
reset, so a fix that needs a reset takes it through a spare gate from the
domain's synchronized reset (the OA21 above). Each spare flop has its D
input tied, SE on ``scan_en``, and its clock pin on the root net of its
cluster's clock, so that the clock tree builder hangs it on the nearest
free-running leaf. The chains stage stitches the spare flops with the others.
The flops of the cluster nearest the APB registers are on ``apb_clk``, and all
others are on ``core_clk``. The 134 spare flops add about 1% to the clock
sinks and are clocked every cycle with no data toggling. Against release
1.1, run release-7 measured 0.09 mW more clock power and 0.17 mW more
sequential power at TT (estimates), and 0.9 ps more skew over all registers.

Every other spare input is tied low through the cluster's own tie cells, and
no spare pin is tied to a rail or left floating. Outputs are left open,
except the spare flops' QN on the chain.

The 67 sites are chosen by ``scripts/spare_sites.py`` from the placed logic
of release 1.1. A greedy cover puts a cluster within 24 um (Manhattan) of
every logic cell, 6 um inside the 30 um target, so that the new placement's
shifts stay covered. The clusters nearest the most logic cells are then
split until none is nearest to more than 2,000, which puts clusters in
proportion to the logic. By the registers nearest them, 35 clusters serve
the lanes' decode and dequantization, 15 the mosaic channels, 13 the
transform, 3 the output and one the dispatch. The control and APB registers,
at the south centre, are few and share the clusters around them, one of
which has its flops on ``apb_clk``. No box overlaps another, a macro's keep-out, or a bus station's
region. The 67 clusters hold 1,876 cells and 188 um2, 1.7% of release 1.1's
standard-cell area. That gives every unit a fix at a short wire for 0.5
points of utilization over release 1.1's 61.2%.

The placement stage creates the spares before global placement, packs each
cluster around the tap cells and fixes it. Every spare is named
``spare_<cluster>_<kind>_<index>``. The spare gates, buffers and tie cells
are ``dont_touch``, so repair, hold fixing, the tree, routing and the closing
ECO leave them as they are. The spare flops are not, since a ``dont_touch``
flop stops the tree builder. The hand-off netlist and the GDS hold every
spare. ``make spare-cells`` reports the clusters on the final database and
fails when a target is missed.

After a metal-only change the same targets hold for the spares that are
left. A spare counts as used when one of its inputs leaves its cluster's tie
nets or its output drives a load, and a used spare counts as logic. A cluster
with a free cell of every kind still counts for the reach, and the free
spares' area for the share. ``make eco-spare-cells`` lists the used spares by
cluster and kind on the changed database and judges what is left.

Power grid
----------

The grid is built once, before placement, and every later stage and the
sign-off see the same grid. It has M1 and M2 rails, M5 and M6 straps at a
5.4 um pitch over the cells, and M7 straps of 0.544 um every 2.7 um for each rail (M7 may be at most 0.64 um wide).
Over the macros, whose supply pins are M4 stripes, M5 straps run at 1.08 um
and M6 straps at 2.7 um (1.2 um over the weight memories, which draw the most
current for their size). The mesh on M8 and M9 uses the widest straps that
the rules allow, since these layers carry no signals: 1.8 um with 1.0 um
between them, six of a rail under each of its pads, alternating straps
between the pad columns, and M8 straps alternating at a 2.8 um pitch, each
joined by via arrays to M7 and to each other. The bumps stand on a 50 um grid
for each rail, VSS offset from VDD by 25 um in x and y, each a 16 um pad. The
supply pins are the M9 straps under the pads, and the IR analysis feeds each
rail only there.

The south macro row lies 43 um from the nearest VSS bumps and 18 um from the
VDD ones, so VSS sets the drop. The wide M7 straps carry current south, and
the dense macro grids spread it into the memories' pins. On route-2's layout
these two changes took the VSS drop from 2.40% to 1.38% and the VDD drop from
1.46% to 0.86%.

Clocks
------

``core_clk`` enters at the south centre. The clock tree is built with the
memory clock gates taken off their units' gated nets. Each gate is then
placed beside its memory's clock pin and fed from the net one level above
the nearest leaf of its own gated tree, so that the memories are clocked at
the depth of the registers around them and no leaf carries the long wire to
a memory pin. The gate takes the place of the buffer that release 2.0 had
there. Any clock net to registers or memories that spans more than 60 um
(half its perimeter), or has a sink more than 24 um from its driver, is then
split by 30 um tiles, each tile with its own buffer at the same depth. When
even the nearest tile lies beyond that reach, it gets a buffer too.
Behind some clock gates the tree builder hangs registers straight on a long
branch, and such nets set the clock pin slew. The tree's wires are estimated
on M5.

The tree builder balances each gated tree on its own. Functional paths
between a gated unit and the stations and boundary flops on the free-running
tree would then see the whole difference in insertion delay. After the tree
is built, the flow measures for each gated tree the mean lag of its
registers behind their partners on the free-running tree, over the paths
that cross between the two within 40 ps of a hold violation. A tree that
runs early by more than 12 ps, about half a ``BUFx4``'s delay at the slow
corner, gets a buffer ahead of its clock gate, a round at a time, up to
three rounds. A tree that runs late is only reported, since its partners
share the free-running tree with the rest of the die.

Hold
----

Hold is repaired once the tree is built, at both corners, and again at
global routing with the routed clock. Nothing is repaired for hold at
placement, where the clocks are ideal and no skew is known.

After the tree every path is repaired to a hold margin of 10 ps, and at
global routing again to 10 ps and then to 25 ps at every endpoint whose two
clocks are not on one leaf net. A scan link within one leaf has no skew for
routing to move, and holding its 12,000 links to 25 ps would cost a cell
each. The first margin comes from how far hold moved
between the tree's estimate and sign-off in release 1.0 (run release-2). Over the endpoints within 40 ps of the limit at sign-off,
hold fell by 0.1 ps at the median and by 7.7 ps (scan links) and 9.9 ps
(other endpoints) at the 99th percentile at the fast corner. The few
endpoints that fell further (up to 39 ps) did so where routing moved their
clock wires, and the repair at global routing sees those. The second margin
covers what hold loses after that repair. In trial hold-1, repaired to 10 ps
at global routing, detailed routing and extraction took a link from a mosaic
unit to its pixel station 14.6 ps under that margin, to -4.6 ps at the fast
corner, where the station's clock leaf came out late. Nothing repairs hold
after global routing but the closing ECO. On the worst hold path of each
endpoint under 12 ps at either corner, or under 30 ps on a path from or to a
port, it swaps every LVT cell with 60 ps of setup to the RVT cell of the
same footprint, 2 to 3 ps each at the fast corner. Port paths take the wider
target because the port budgets count from the register nearest the mean
clock arrival, which the flow picks over both corners and sign-off at each
corner alone. Release-3's first sign-off missed FF hold by 0.4 ps on such a
path, which the flow had timed over 12 ps.

Hold repair may use the kit's hold cells (``HB1xp67`` to ``HB4xp67``, RVT),
which give the most delay per cell and per area. ``HB4xp67`` gives 38 ps at
the fast corner in 0.102 um2, against 17 ps in 0.073 um2 for ``BUFx2``. They
stay on the don't-use list, with the other small cells, for every other
repair. The specification allows at most 8,000 cells inserted for hold in the
signed-off database, counted by class by the project's own script.

Verification
============

The reference model (``model/``) decodes bit-exactly and contains the encoder
that writes the test cases. Each case ``NAME`` in ``tests/cases/`` is a set of
files that ``$readmemh`` reads, written by the model's generator:

==============  ============================================================
file            contents, one item a line, in hexadecimal
==============  ============================================================
NAME.in.hex     input beats: 17 digits, ``tlast`` then ``tdata``
NAME.out.hex    expected output beats: 17 digits, ``{tuser, tlast}`` then
                ``tdata``
NAME.wt.hex     64 weight entries of 7 digits
NAME.cfg.hex    8 digits each: ``CLIP``, ``FRAME_SLICES``, input beats,
                output beats, slices, expected ``EVENTS`` bits
==============  ============================================================
