=====================
Mannar-RVD interface
=====================

This is what you see at the ports and registers of Mannar-RVD release 2.2.
The stream format and the arithmetic are in the specification.

Ports
=====

========================  ===  ====  =========  =====  ================================================
port                      dir  bits  clock      edge   meaning
========================  ===  ====  =========  =====  ================================================
s_axis_tdata              in   64    core_clk   west   header or payload word
s_axis_tvalid             in   1     core_clk   west
s_axis_tlast              in   1     core_clk   west   last word of a slice
s_axis_tready             out  1     core_clk   west
m_axis_tdata              out  64    core_clk   east   four 16-bit samples, leftmost pixel in 15:0
m_axis_tvalid             out  1     core_clk   east
m_axis_tlast              out  1     core_clk   east   beat 512 of a slice
m_axis_tuser              out  1     core_clk   east   beat 1 of the first slice of a frame
m_axis_tready             in   1     core_clk   east
apb_paddr                 in   12    apb_clk    south
apb_psel                  in   1     apb_clk    south
apb_penable               in   1     apb_clk    south
apb_pwrite                in   1     apb_clk    south
apb_pwdata                in   32    apb_clk    south
apb_prdata                out  32    apb_clk    south
apb_pready                out  1     apb_clk    south
apb_pslverr               out  1     apb_clk    south
irq                       out  1     apb_clk    south  level, from a flop
core_clk                  in   1                south  1.1 GHz (0.909 ns)
apb_clk                   in   1                south  100 MHz, asynchronous to core_clk
core_rst_n                in   1                south  active low, asynchronous assertion
apb_rst_n                 in   1                south  active low, asynchronous assertion
scan_en                   in   1                south  scan shift enable, clock-gate test enable
test_mode                 in   1                south  resets taken from the ports
scan_in                   in   8                south  chains 0 to 6 on core_clk, chain 7 on apb_clk
scan_out                  out  8                south
========================  ===  ====  =========  =====  ================================================

Both streams follow AXI4-Stream: a beat moves on a rising edge of
``core_clk`` where ``tvalid`` and ``tready`` are both high. Every port has a
flop at the boundary, and ``s_axis_tready``, ``m_axis_tvalid`` and
``apb_pready`` fall at once when their domain's reset pin falls, so no
handshake completes on any edge while the reset pin is low.

On dense content the block sends one 8 x 8 block every 16 ``core_clk``
cycles, 68.75 M blocks/s at 1.1 GHz (release 1.3: 62.5 M at 1.0 GHz). A
block's latency from its coefficient-buffer read to its slice-buffer write
is a fixed 28 cycles. An 8192 x 4320 stream at 120 frames/s needs 66.4 M
blocks/s.

Registers
=========

Registers are 32 bits wide at word addresses. An access to an address not
listed ends with ``PSLVERR``. Bits outside the listed fields read 0 and
ignore writes. Writes to read-only fields are ignored, and a write to a
read-only register ends without ``PSLVERR``. Every access takes at least one
wait state.

=========  ============  ======  ==========  ================================================
address    name          access  reset       fields
=========  ============  ======  ==========  ================================================
0x000      ID            RO      0x52D50101  31:16 block identifier 0x52D5, 15:0 version
0x004      CTRL          RW      0           0: ENABLE
0x008      STATUS        RO      0           0: IDLE, 1: CORE_RESET, 2: ACCESS_OK
0x00C      EVENTS        RW1C    0           0: MARKER, 1: LENGTH, 2: DECODE, 8: FRAME_DONE
0x010      IRQ_ENABLE    RW      0           same bits as EVENTS
0x014      FRAME_SLICES  RW, G   0           15:0 slices per frame, 0 counts no frames
0x018      CLIP          RW, G   0x00000FFF  15:0 largest output sample
0x01C      EVENTS_SET    W1S     0           same bits as EVENTS
0x020      LATENCY       RO, H   0x000000FF  7:0 lowest, 15:8 highest block latency since core reset
0x024      SLICES        RO, H   0           31:0 slices output since core reset
0x400      WEIGHT        RW, GH  unknown     27:0 weight entry; address bits 7:2 raster index,
 to 0x7FC                                    bits 9:8 the lane copy that a read returns
=========  ============  ======  ==========  ================================================

W1S: write-only. Writing 1 to a bit sets that bit of ``EVENTS``, writing 0
leaves it as it is, and bits other than 0, 1, 2 and 8 are ignored. A read
returns 0 and ends without ``PSLVERR``.

G: guarded. A write is allowed only while ``STATUS.ACCESS_OK`` is 1, that is
``CTRL.ENABLE`` is 0, ``STATUS.IDLE`` is 1 and the core has seen the last
write of ``ENABLE``. Otherwise it ends with ``PSLVERR`` and changes nothing.
Reads of ``FRAME_SLICES`` and ``CLIP`` are always allowed. Reads and writes of
``WEIGHT`` are both guarded.

H: the access crosses to the core by the request and acknowledge handshake,
so it takes seven ``apb_clk`` cycles, the setup phase and six access cycles.
After an APB reset the APB side raises its request to the core only once its
synchronizers have refilled, so an H access that begins in the first seven
``apb_clk`` cycles after ``apb_rst_n`` rises ends at the thirteenth rising edge
after that rise, and can take up to thirteen cycles; one whose setup phase is
at the seventh edge or later takes seven. An H access ends with ``PSLVERR``
when the APB side sees the core reset flag at its start or while it is
outstanding.

``IDLE`` is the core's report, through two flops, that it sees ``ENABLE`` low,
the dispatch is between slices and no block is left anywhere in the core.
``CORE_RESET`` is the core reset flag as the APB side sees it, high during a
core reset and for 32 core cycles after it. During a core reset ``STATUS``
reads ``CORE_RESET`` 1 with ``IDLE`` and ``ACCESS_OK`` 0, and in the 32 cycles
after it ``IDLE`` and ``ACCESS_OK`` can read 1 while ``CORE_RESET`` is still
1. ``EVENTS`` bits are set by the core, or by writing 1 to ``EVENTS_SET``, and
cleared by writing 1 to ``EVENTS`` or by an APB reset. The core's events are
dropped while ``CORE_RESET`` is 1 and, after an APB reset, until the
synchronizers have refilled as for an H access, but a write of
``EVENTS_SET`` is not, so it sets its bits at any time. ``irq`` is high while
any bit of ``EVENTS`` that ``IRQ_ENABLE`` enables is set.

``EVENTS_SET`` lets you raise each interrupt source on demand, to test
``irq`` and its handler without real traffic or real errors. It is not
guarded, so you can use it while ``ENABLE`` is 1.

``ID``'s version field counts changes of the register map and function. Its
numbers are given out across every line of the block, so that releases with
the same map and function read the same version. Release 2.0 shares release
1.3's map and function and reads 0x52D50101 like it, and the next change in
either line takes 0x0102. Releases 2.1 and 2.2 keep release 2.0's map and
function, and its ``ID``. To tell a chip that carries release 1.3 from one
that carries release 2.0, read the chip's own ID register. Release 1.2 has no
``EVENTS_SET``. There 0x01C is unmapped, so every access to it ends with
``PSLVERR``, and ``ID`` reads 0x52D50100.

``FRAME_DONE`` is set when ``rvd_output`` has sent the ``FRAME_SLICES``-th
slice counted from the last slice with ``m_axis_tuser``, which counts as the
first. Every slice sent counts, malformed ones too. The count goes on across
a stop, and a core reset ends the frame. Each slice's count is compared with
the ``FRAME_SLICES`` captured at the latest ``ENABLE``, and a frame sets
``FRAME_DONE`` at most once.

A weight write goes to all four lane copies. A read returns the copy named by
address bits 9:8. After power-up the tables hold unknown values, and you must
write all 64 entries before the first ``ENABLE``. A core reset keeps them.

Starting and stopping
=====================

1. With ``ENABLE`` at 0, wait until ``STATUS`` reads ``ACCESS_OK`` 1 and
   ``CORE_RESET`` 0.
2. Write the weight table, ``CLIP`` and ``FRAME_SLICES``.
3. Write ``CTRL.ENABLE = 1``. The core captures the frame setup when it sees
   ``ENABLE`` rise and the core is idle, and then accepts slices.
4. To stop, write ``CTRL.ENABLE = 0``. The slice on the input is taken to its
   ``tlast``, and every accepted slice is decoded and sent. Then
   ``STATUS.IDLE`` rises. The input's two-entry skid buffer can still take the
   next slice's header and its first payload word, also while ``ENABLE`` has
   been 0 since power-up, and holds them, with ``IDLE`` at 1. That slice is
   decoded after the next ``ENABLE``, with the setup captured then. A core
   reset drops it with the rest of its words, so reset the core before you
   feed the input from another stream.

When requests meet
==================

======================================================  ==========================================================
case                                                    outcome
======================================================  ==========================================================
weight or setup write while enabled or busy             ``PSLVERR``; nothing changes; decoding is not disturbed
``ENABLE`` written 1 and 0 before the core sees it      the core still sees the 1, so guarded accesses stay
                                                        refused until ``IDLE`` has fallen and risen again
``ENABLE`` written 1 while slices still drain           the core finishes them with the old setup, then captures
                                                        the new setup
core reset during a weight write                        ``PSLVERR``; the entry may hold the old or the new value,
                                                        and the four copies may differ; write it again
core reset during a weight read or status read          ``PSLVERR``; read data not valid
APB reset during a weight access                        the access is lost with the bus; the entry holds the old
                                                        or the new value, the same in all four copies
APB reset while enabled                                 ``ENABLE`` falls; accepted slices finish with their setup
core reset while slices are in flight                   every slice in flight is dropped; an output slice in
                                                        progress stops short without ``tlast``
core reset in mid input slice                           the rest of that slice is dropped up to its ``tlast``
                                                        unless the first word seen is a good header
EVENTS bit set by the core in the cycle it is cleared   the bit stays set
core event and ``EVENTS_SET`` write on one bit at once  the bit is set once, as by either alone
``EVENTS_SET`` written during a core reset              the bits are set and the access ends without ``PSLVERR``,
                                                        since the write enters after the mask that drops the
                                                        core's events
``EVENTS_SET`` as the first access after an APB reset   the bits are set, although the core's events are still
                                                        dropped
``EVENTS_SET`` and an ``EVENTS`` clear                  they never meet, since each is an access of its own, and
                                                        the later access decides the bit
``EVENTS`` or ``IRQ_ENABLE`` bit changes                ``irq`` follows one ``apb_clk`` cycle later
======================================================  ==========================================================

Resets
======

==============  =============================================================
reset alone     what you see
==============  =============================================================
core_rst_n      ``s_axis_tready`` and ``m_axis_tvalid`` low from the falling
                edge until the core is ready again; slices in flight lost;
                ``SLICES`` and ``LATENCY`` to their reset values; the next
                slice accepted goes to lane 0; registers and weights kept;
                with ``ENABLE`` still 1, the core captures the setup again
                once it is ready and goes on taking slices
apb_rst_n       ``apb_pready`` low while it lasts; registers to their reset
                values, so ``ENABLE`` is 0 and the core stops at the next
                slice boundary; accepted slices finish and drain
==============  =============================================================

After a reset ends, the port accepts a transfer from the first cycle in
which it shows ``tready`` or ``pready``.
