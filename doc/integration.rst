=================
Integration notes
=================

Mannar-RVD is hardened as one flat block and placed twice in the playback
chip's media strip, once for each stream. This page is what you need to place,
connect, time, power and test it. Figures name the run that measured them.
Those that rest on the memories' typical-only views are estimates.

Outline and pins
================

The die is 257.418 x 161.730 um, with its origin at the lower left corner.
Data flows from west to east, so place the bitstream DMA's AXI4-Stream on the
west side and the ISP's demosaic front end on the east side. Place both
instances unrotated and unmirrored (R0), because the supply pins follow the
chip's bump grid (see `Bumps and IR drop`_) and a mirrored block would put
each rail's pins under the other rail's bumps.

=====  =====  =====  ===========================================================
edge   pins   layer  position
=====  =====  =====  ===========================================================
west   67     M4     ``s_axis_`` at y = 61.8 to 74.5 um
east   68     M4     ``m_axis_`` at y = 61.6 to 74.5 um
south  92     M5     APB, ``irq``, clocks, resets, ``scan_en``, ``test_mode``
                     and ``scan_out`` at x = 120.0 to 137.4 um, with
                     ``core_clk`` at 128.2 um and ``apb_clk`` at 129.2 um
south  12     M5     ``scan_in`` and the unread ``apb_pwdata[31:28]`` at
                     x = 0.7 to 2.9 um
=====  =====  =====  ===========================================================

Every port has a flop at the boundary, and ``irq`` is a level from an
``apb_clk`` flop. Signals inside the block use M2 to M7, and M8 and M9 carry
its power mesh. The abstract obstructs M1 to M9 over the whole outline, so the
chip's routing must go around the block and reach each pin on its own layer
from outside the edge.

Clocks
======

``core_clk`` runs at 1.0 GHz and ``apb_clk`` at 100 MHz, with no phase
relation. Both enter at the south centre, and each has its own balanced tree.
The block's registers see the clock later than its pin by the tree's
insertion delay. Sign-off (run release-2) measured the mean arrival at the
registers, with a ``BUFx2_ASAP7_75t_R`` at the pin and 5% OCV, as below.

=========  =========  ========  ========  ========================
clock      period     SS        FF        port registers within
=========  =========  ========  ========  ========================
core_clk   1.0 ns     411 ps    234 ps    31 ps of the mean at SS
apb_clk    10 ns      145 ps    78 ps     22 ps of the mean at SS
=========  =========  ========  ========  ========================

The port budgets count from this mean arrival, so clock the chip's flops that
talk to the block near it. The Liberty views give the tree without the driver
and without OCV, as the clock pins' ``min_clock_tree_path`` and
``max_clock_tree_path``: 302 to 430 ps for ``core_clk`` and 85 to 128 ps for
``apb_clk`` at SS (run release-2).

Resets
======

``core_rst_n`` and ``apb_rst_n`` are active low and may assert at any time.
Each goes to its own domain's reset synchronizer, which asserts at once and
releases on the clock, so you need not synchronize them at the chip level.
Keep each domain's clock running while its reset is low, because the logic
resets are synchronous. Each domain can be reset alone.

==============  ==============================================================
reset alone     what the chip sees
==============  ==============================================================
core_rst_n      ``s_axis_tready`` and ``m_axis_tvalid`` fall with the pin and
                stay low until the core is ready again. Slices in flight are
                lost, an output slice in progress ends without ``tlast``, and
                the rest of an input slice is dropped up to its ``tlast``. The
                registers and the weight tables are kept. An outstanding
                weight access ends with ``PSLVERR``.
apb_rst_n       ``apb_pready`` is low while the pin is low. The registers
                return to their defaults, so ``ENABLE`` is 0 and the core
                stops at the next slice boundary. Accepted slices finish and
                drain.
==============  ==============================================================

The interface description gives every case in full. In the functional mode
each reset pin is bounded to one period of its own clock, from the pin to its
synchronizer and to the handshake outputs that it closes at once. Run
release-2 meets these bounds with +921 ps for ``core_rst_n`` and +9,950 ps
for ``apb_rst_n`` at SS.

Port timing
===========

The budgets count from the mean clock arrival at the block's registers. An
input delay of 450 ps on ``s_axis_`` means that the chip may take 450 ps from
that clock edge to bring the data to the pin, and the block needs the rest of
the period. The lower bound of every budget is 0, so the data must not change
before the mean arrival.

===============================  ============  ============
ports                            input delay   output delay
===============================  ============  ============
``s_axis_``                      450 ps        450 ps
``m_axis_``                      400 ps        400 ps
``apb_``, ``irq``                5 ns          5 ns
``scan_in``, ``scan_out``        half period   half period
``scan_en``, ``test_mode``       half period
===============================  ============  ============

The functional ports meet their budgets with the slack below, from the
hand-off views of run release-2 (``mannar_rvd.func.ports.txt``). The output
columns give the earliest and the latest change at the pin after the clock
edge at the block's clock pin, with 5% OCV.

===========================  ==========  =========  ==========  =========  =============
ports                        setup SS    hold SS    setup FF    hold FF    outputs at SS
===========================  ==========  =========  ==========  =========  =============
``s_axis_`` inputs           +39 ps      +83 ps     +272 ps     +32 ps
``s_axis_tready``            +131 ps     +148 ps    +310 ps     +76 ps     539 to 828 ps
``m_axis_tready``            +92 ps      +87 ps     +283 ps     +44 ps
``m_axis_`` outputs          +230 ps     +108 ps    +387 ps     +53 ps     499 to 779 ps
``apb_`` inputs              +4,166 ps   +68 ps     +4,541 ps   +31 ps
``apb_`` outputs, ``irq``    +4,667 ps   +105 ps    +4,819 ps   +48 ps     247 to 459 ps
===========================  ==========  =========  ==========  =========  =============

The Liberty views time the same ports without OCV and without clock
uncertainty, so apply the chip's own derate and uncertainty to the block's
instances. Their clock-to-output arcs hold the latest change only, and the
earliest change comes 210 to 290 ps sooner at SS (the output columns above).
Check hold at the receiving flops with the netlist and parasitics, or allow
for that difference.

Power
=====

The block has one supply, ``VDD`` and ``VSS``, with no power domain or
retention. In the sustained workload (the bench's ``workload`` run, 140 words
a slice at 1.0 GHz) sign-off measured 108.9 mW at TT on run release-2, of
which 77.6 mW is in the memories and 2.7 mW is leakage. The memories' share
is an estimate from their stated powers, and glitches are left out because
the activity comes from a simulation without cell delays. The two instances
draw about 218 mW.

Bumps and IR drop
=================

The chip's bumps stand over the block on a 50 um grid for each rail, VSS offset
from VDD by 25 um in x and y, each a 16 um pad. The block assumes these
positions from its origin:

=====  =======  ================================================  ================================
rail   bumps    x (um)                                            y (um)
=====  =======  ================================================  ================================
VDD    15       16.209, 66.209, 116.209, 166.209, 216.209         18.365, 68.365, 118.365
VSS    15       41.209, 91.209, 141.209, 191.209, 241.209         43.365, 93.365, 143.365
=====  =======  ================================================  ================================

Each supply pin is the part of the rail's six 1.8 um M9 straps under one pad,
so the abstract has 15 ports a rail. Place each instance so that these
points fall on the chip's bumps of the same rail. Side by side, two instances
can be as close as 300 um in x, or 200 um in y when stacked.

The static IR-drop limit is 2% of the supply on each rail, shared between the
block and the chip, since their drops add. Fed only at these pads, the
block's own drop in the workload is 0.96% on VDD and 1.19% on VSS (run
release-2, an estimate from the memories' stated powers). The chip's grid,
bumps and package may therefore drop 1.04% on VDD and 0.81% on VSS at the
block's pads. VSS is the tighter rail because the south macro row lies 43 um
from the nearest VSS bumps and 18 um from the VDD ones.

Scan
====

Scan is full: every flop but the four reset-synchronizer flops is a scan flop,
and the memories are not scanned. The chains are stitched by placement, and
chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. Run release-2 has these
lengths:

====================  ========  ======
chains                clock     flops
====================  ========  ======
0, 1, 2, 4, 5 and 6   core_clk  1,821
3                     core_clk  1,820
7                     apb_clk   151
====================  ========  ======

During shift, run both clocks at 100 MHz and hold ``scan_en`` and
``test_mode`` at 1. ``scan_en`` also opens every clock gate, and
``test_mode`` takes each internal reset from its port. Every scan flop
(``SDFHx1``) shifts out its inverted state, so a chain inverts its data once
for each flop: chain 3 returns what you shift in, and the others return its
inverse. The shift mode is signed off with +558 ps of setup slack at SS (run
release-2). No capture mode is timed.

Long buses
==========

The lanes, the transform and the output unit are joined by 64-bit buses that
cross most of the block, each with a flop station on the way. None of them
reaches a port, so they set no budget for the chip. The *Bus table* lists
them as routed. On run release-2 the tightest is the bitstream bus from the
dispatch to the lanes, at +41 ps of setup slack at SS. Every other bus has at
least +286 ps, the least being the weight write bus, whose slack into the
memories is an estimate.

Views
=====

``make views`` builds the hand-off views from the final routed database into
``views/`` of the build folder (``build/flow/views/``). Nothing there is
committed.

==========================  ==================================================
file                        contents
==========================  ==================================================
mannar_rvd.gds              layout of every layer, streamed from the routed
                            database with the kit's cell layouts
mannar_rvd.lef              abstract with the outline, pins and obstructions
mannar_rvd.v                scan-inserted netlist after routing
mannar_rvd.func.sdc         functional constraints
mannar_rvd.shift.sdc        scan shift constraints
mannar_rvd_ss.lib           timing model at SS (0.63 V, 100 C)
mannar_rvd_ff.lib           timing model at FF (0.77 V, 0 C)
mannar_rvd.ss.spef          parasitics for the SS session
mannar_rvd.ff.spef          parasitics for the FF session
mannar_rvd.func.ports.txt   slack of each functional interface at SS and FF
mannar_rvd.shift.ports.txt  slack of the scan ports and resets in shift
==========================  ==================================================

GDS
---

The GDS is the one that sign-off checks (DRC and LVS). The memories have no
layout in the kit, so the four memory cells (``fakeram_256x128``,
``fakeregfile_128x64``, ``fakeregfile_64x64`` and ``fakeram7_64x28``) are
empty, and their 20 instances stand only as the outlines that each memory's
LEF gives. Allow empty cells of those names when you merge the GDS, or replace
them with real memories of the same outline and pins.

Abstract
--------

The LEF is written by OpenROAD's ``write_abstract_lef`` with every used layer
obstructed. It has the 239 signal pins on M4 and M5, the ``VDD`` and ``VSS``
pins with one port on M9 under each of their bump pads, and obstructions over
the whole outline from M1 to M9. ``make views`` reads it back and fails unless
every port, every bump's pin and every obstruction is there. It carries no
antenna data, so check antennas on the chip's nets into the block in the
merged GDS.

Netlist
-------

The netlist holds the scan flops, the clock tree and every repair buffer, with
the filler, tap and decap cells left out. The memories are instances of the
kit's macro names, with no model. It has no supply pins.

Constraints
-----------

Each mode's SDC is written by the timer after it has read the project's
constraints for that mode on the routed database, with both corners and their
parasitics loaded. It stands alone: the clocks are propagated, and each port
budget refers to the register nearest the mean clock arrival at both
corners by name (``-reference_pin``), so the file needs no script and no
clock tree switch. The memories' late derate is the slow corner's 1.44 at
every corner. Sign-off uses 1.10 at FF, which changes only setup through the
memories there. The reasons for the exceptions are not carried, and are given
in the project's constraints. Read alone in OpenSTA with the netlist and each
corner's parasitics, the functional SDC of run route-2 gives sign-off's worst
slack at SS (+18.4 ps setup, +22.8 ps hold) and its hold at FF (+2.3 ps).

Timing models
-------------

Each Liberty view is written by ``write_timing_model`` in a session with its
own corner alone, because with several corners loaded every view takes the
slow corner's clock-to-output. The session reads the functional SDC without
its driving cells, because the model would count the clock pin's driver into
every arc, and then that corner's parasitics. The view has the setup and hold
of each input against its clock pin, a recovery check on each reset pin, the
clock-to-output of each output, the clock tree delays and the pin
capacitances. It leaves out OCV, clock uncertainty, the port budgets, the
earliest clock-to-output, the path from a reset pin to the handshake outputs
that it closes, the shift mode and power. No port path passes a memory, so
the views do not rest on the memories' typical-only timing.

Parasitics
----------

The SPEF holds every signal net of the routed database. ASAP7 has one set of
extraction rules, so the two files hold the same parasitics, and each is named
for the corner whose session reads it.
