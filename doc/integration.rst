=================
Integration notes
=================

Mannar-RVD is hardened as one flat block and placed twice in the playback
chip's media strip, once for each stream. This page is what you need to place,
connect, time and power it.

Views
=====

``make views`` builds the hand-off views from the routed database into
``build/views/``: the GDS, the LEF abstract, Liberty timing views for the slow
and fast corners (one corner written per session), the scan-inserted netlist,
the SPEF for each corner and the SDC of both modes. Nothing there is committed.

Placement and pins
==================

Data flows from west to east. Place the bitstream DMA's AXI4-Stream on the
west side and the ISP's demosaic front end on the east side. APB, scan,
clocks and resets are on the south edge, with ``core_clk`` and ``apb_clk`` at
its centre. Signals use M1 to M7. M8 and M9 carry only the power mesh, so the
chip's own routing may cross the block on M8 and M9 only where the chip's
grid leaves tracks.

Clocks and resets
=================

``core_clk`` runs at 1.0 GHz and ``apb_clk`` at 100 MHz, with no phase relation.
Both resets are active low and may assert at any time. Each is synchronized
inside the block, and each domain can be reset alone: the interface
description says what a reset of each domain does. During scan shift both
clocks run at 100 MHz, ``scan_en`` is 1, and ``test_mode`` takes the internal
resets from the ports.

Timing budgets
==============

The budgets count from the mean clock arrival at the block's registers.

===========  ============  ============
ports        input delay   output delay
===========  ============  ============
``s_axis_``  450 ps        450 ps
``m_axis_``  400 ps        400 ps
``apb_``     5 ns          5 ns
``irq``                    5 ns
===========  ============  ============

Every port has a flop at the boundary, so you can time the block from its
Liberty view. ``irq`` is a level from an ``apb_clk`` flop.

Power
=====

The block has one supply, VDD and VSS. Its grid ends in M9 straps, which
must stand under the chip's bumps: a 50 um pitch for each rail, VDD and VSS
staggered, 16 um pads. The static IR-drop limit of 2% of the supply is shared
between the levels, since their drops add. Fed at the bump positions, the
block's own drop in the workload (108 mW, an estimate from the memories'
stated powers) is 1.46% on VDD and 2.40% on VSS (run route-3), so the block
still takes more than the whole limit on VSS and leaves the chip's grid
nothing there. The README lists this as open.
