=================
Integration notes
=================

Mannar-RVD is hardened as one flat block and placed twice in the playback
chip's media strip, once for each stream. This page is what you need to place,
connect, time, power and test it. Release 2.2 is release 2.1 with every
handshake output held low by both outputs of its domain's reset synchronizer
(see `Resets`_) and each slice's first-of-frame flag kept with its slice.
Release 2.1 is release 2.0 with the clock of every memory gated by its own
access, which lowers power. Release 2.2 takes the place of either with the
same function, registers, clocks, modes, die, pins, bumps, ports and port
budgets (see `What changes for the chip top`_). The figures below were
measured on run release-12, the release build of 2.2, and each names its
run. Those that rest on the memories' typical-only views are estimates.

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
south  49     M5     ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``,
                     resets, ``irq``, ``apb_pwrite``, ``apb_paddr[11:10]``,
                     ``apb_paddr[0]``, ``apb_pwdata[31:17]`` and
                     ``apb_pwdata[9:1]`` at x = 106.1 to 116.3 um, between
                     lane 1's weight memory and coefficient buffer
south  2      M5     ``core_clk`` at 128.2 um and ``apb_clk`` at 129.2 um,
                     between lane 1's coefficient buffer and lane 2's bit
                     buffer
south  53     M5     the other APB pins at x = 141.3 to 151.3 um, between
                     lane 2's bit buffer and weight memory
=====  =====  =====  ===========================================================

The pins are placed from release 1.3's list of pins, and the positions above
are those of run release-12's abstract. ``make lef-pins`` compares the outline
and every pin shape of the abstract (name, layer and rectangle) with that
list, and finds all 241 pins in 419 shapes equal. Every south pin lies
between the south macros, in the three gaps nearest the centre, and
``apb_pwdata[31:28]`` are not read by the block.

Every port has a flop at the boundary, and ``irq`` is a level from an
``apb_clk`` flop. Signals inside the block use M2 to M7, and M8 and M9 carry
its power mesh. The abstract obstructs M1 to M9 over the whole outline, except
a window at each pin (see `Abstract`_), so the chip's routing must go around
the block and reach each signal pin on its own layer from outside the edge.

Clocks
======

``core_clk`` runs at 1.1 GHz (0.909 ns) and ``apb_clk`` at 100 MHz, with no
phase relation. Both enter at the south centre, and each has its own balanced
tree. The block's registers see the clock later than its pin by the tree's
insertion delay. Sign-off (run release-12) measured the mean arrival at the
registers, with a ``BUFx2_ASAP7_75t_R`` at the pin and 5% OCV, as below.

========  ========  ======  ======  ======================
clock     period    SS      FF      port registers within
========  ========  ======  ======  ======================
core_clk  0.909 ns  418 ps  237 ps  23 ps of the mean at SS
apb_clk   10 ns     122 ps  66 ps   6 ps of the mean at SS
========  ========  ======  ======  ======================

The port budgets count from this mean arrival, so clock the chip's flops that
talk to the block near it. Sign-off requires the port registers of
``core_clk`` to lie within 5% of the period (45 ps) of the mean at every
corner. The Liberty views
give the tree without the driver and without OCV, as the clock pins'
``min_clock_tree_path`` and ``max_clock_tree_path`` (run release-12):

========  ==============  ==============
clock     SS              FF
========  ==============  ==============
core_clk  310 to 464 ps   187 to 281 ps
apb_clk   76 to 96 ps     46 to 61 ps
========  ==============  ==============

Behind the unit clock gates, each of the 28 memory clock pins (``clk`` of
the slice buffers and weight memories, ``rclk`` and ``wclk`` of the register
files) has a clock gate of its own (``ICGx8DC``) beside the pin, which opens
only in the cycles in which that memory is accessed. Each gate is fed one
level above the nearest leaf of its unit's tree, so the memory is clocked at
the depth of the registers around it. The gates are inside the block and no
port register sits behind them, so nothing at the ports changes. On run
release-12 ``make macro-clocks`` finds each of the 28 pins driven by its own
``ICGx8DC``, with at most 23.6 ps of slew at TT.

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

The interface description gives every case in full. Each handshake output
is ANDed after its flop with both outputs of its domain's reset synchronizer.
The first closes it as the pin falls, and the second, retimed on the clock,
holds it closed through the first edge at which the logic reset acts.

A reset pin must stay low for at least the minimum pulse width of the
synchronizer's two ``DFFASRHQNx1_ASAP7_75t_L`` flops (``min_pulse_width`` on
``RESETN`` of ``u_stage0`` and ``SETN`` of ``u_stage1``), and any longer low
pulse resets the domain fully. The table gives the kit's Liberty figure at
each corner, looked up at the slew of the falling edge that the routed design
gives those pins (run release-12). It is the worse of the two pins and of the
two levels of the clock, which is ``SETN`` of ``u_stage1`` with the clock high
in every case.

==========  ======  ====================  ==============
reset       corner  slew at the flops     least low time
==========  ======  ====================  ==============
core_rst_n  SS      35.7 ps               51.1 ps
core_rst_n  TT      27.6 ps               35.7 ps
core_rst_n  FF      23.7 ps               30.4 ps
apb_rst_n   SS      22.0 ps               45.7 ps
apb_rst_n   TT      15.9 ps               31.8 ps
apb_rst_n   FF      12.8 ps               25.0 ps
==========  ======  ====================  ==============

The times hold at the flops' pins. The block's input buffer and wire delay
a falling edge by up to 2.8 ps more than a rising one (at SS), so a pulse at
the reset pin must be that much longer.

In the functional mode each reset pin is bounded to one period of its own
clock, from the pin to its synchronizer and to the handshake outputs that it
closes at once, whose output budget counts inside the bound. The column into
the block is the worst of the pin's paths to its synchronizer and to the
test-mode reset multiplexer beside it, from the hand-off views
(``mannar_rvd.func.ports.txt``). The column to the handshake outputs comes
from ``make reset-ports`` (``reports/reset_ports.txt``), which times those
paths on the routed database with the functional constraints. Both are at SS
on run release-12.

==========  ========  ===============  ===================================
reset       bound     into the block   to the handshake outputs
==========  ========  ===============  ===================================
core_rst_n  0.909 ns  +857.6 ps        +107.0 ps (``m_axis_tvalid``),
                                       +108.9 ps (``s_axis_tready``)
apb_rst_n   10 ns     +9,957.6 ps      +4,702.8 ps (``apb_pready``)
==========  ========  ===============  ===================================

These worst paths start as the pin rises and pass the kit's ``SETN`` to
``QN`` arc of ``u_stage1``, which a timer follows although the cell cannot
switch ``QN`` there while its ``RESETN`` is tied high. The paths as the pin
falls, which close the outputs, keep +128.0 ps, +125.5 ps and +4,727.6 ps.

The timer does not time through a flop's asynchronous set and clear unless
it is told to, and by default it stops each reset path at the synchronizer.
The figures to the handshake outputs were therefore taken with those arcs
enabled (``sta::set_preset_clr_arcs_enabled 1``). If your chip-level timing
leaves them off, it does not see this part of the bound either.

Port timing
===========

The budgets count from the mean clock arrival at the block's registers. An
input delay of 450 ps on ``s_axis_`` means that the chip may take 450 ps from
that clock edge to bring the data to the pin, and the block needs the rest of
the period. The lower bound of every budget is 0, so the data must not change
before the mean arrival. The budgets are release 1.3's in ns.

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
hand-off views of run release-12 (``mannar_rvd.func.ports.txt``). OpenSTA gives
the same figures from the hand-off netlist, SDC and SPEF alone. The output
columns give the earliest and the latest change at the pin after the clock
edge at the block's clock pin, with 5% OCV.

=========================  ===========  =========  ===========  ========  =============
ports                      setup SS     hold SS    setup FF     hold FF   outputs at SS
=========================  ===========  =========  ===========  ========  =============
``s_axis_`` inputs         +8.7 ps      +87.5 ps   +193.8 ps    +23.6 ps
``s_axis_tready``          +105.9 ps    +137.3 ps  +254.6 ps    +78.4 ps  534 to 769 ps
``m_axis_tready``          +27.8 ps     +93.2 ps   +224.9 ps    +37.5 ps
``m_axis_`` outputs        +104.0 ps    +82.5 ps   +281.9 ps    +41.0 ps  479 to 821 ps
``apb_`` inputs            +4,059.0 ps  +59.4 ps   +4,459.2 ps  +31.0 ps
``apb_`` outputs, ``irq``  +4,652.4 ps  +102.5 ps  +4,814.2 ps  +51.9 ps  223 to 449 ps
=========================  ===========  =========  ===========  ========  =============

At 0.909 ns the ``s_axis_`` inputs keep +8.7 ps and ``m_axis_tready``
+27.8 ps of setup at SS, so the chip must meet its side of those budgets in
full. In the shift mode (``mannar_rvd.shift.ports.txt``) both clocks run at
100 MHz, and the reset pins are timed as tester inputs a fifth of a period
after the edge, because ``test_mode`` hands them to every logic reset.

======================  ===========  =========  ===========  ========  =============
ports                   setup SS     hold SS    setup FF     hold FF   outputs at SS
======================  ===========  =========  ===========  ========  =============
``scan_in``             +4,666.6 ps  +95.8 ps   +4,789.8 ps  +43.0 ps
``scan_out``            +4,748.3 ps  +158.7 ps  +4,847.2 ps  +80.5 ps  279 to 657 ps
``core_rst_n``          +7,187.1 ps  +138.3 ps  +7,346.7 ps  +69.6 ps
``apb_rst_n``           +2,677.3 ps  +103.3 ps  +2,822.5 ps  +51.5 ps
======================  ===========  =========  ===========  ========  =============

The Liberty views time the same ports without OCV and without clock
uncertainty, so apply the chip's own derate and uncertainty to the block's
instances. Each corner has a late view, whose clock-to-output arcs give the
latest change at each output, and an early view, whose arcs give the earliest
change. The two views have the same input checks, which hold the worst setup
and the worst hold of each input, so either serves for the inputs. Load the
views of each corner as below (in OpenSTA, ``read_liberty -corner ss -max``
for the late view and ``-min`` for the early one).

=====================================  ======  =============================
chip-level check                       corner  view
=====================================  ======  =============================
setup at the block's inputs and at     SS      ``mannar_rvd_ss.lib``
the receivers of its outputs
hold at the block's inputs and at      FF      ``mannar_rvd_ff_early.lib``
the receivers of its outputs
the same hold check                    SS      ``mannar_rvd_ss_early.lib``
setup, where the chip times it at FF   FF      ``mannar_rvd_ff.lib``
=====================================  ======  =============================

Never check hold with a late view. For ``s_axis_tready`` the latest change
comes from the core's reset synchronizer and the earliest from its own flop,
so the late view puts it 152 to 158 ps too late at SS (77 to 78 ps at FF).
On the other outputs the gap is 8 to 134 ps at SS. It is largest on
``m_axis_tvalid`` (128 to 134 ps), which the core's reset synchronizer also
drives, and next on ``apb_pready`` (87 to 91 ps), whose latest change comes
from the APB reset synchronizer.

The table gives the clock-to-output of each group of outputs in both views,
at the middle load of their tables (23.04 fF, or 11.52 fF for ``scan_out``,
whose tables start at a lower load), on run release-12's database.

=================  =============  =============  =============  =============
outputs            early SS       late SS        early FF       late FF
=================  =============  =============  =============  =============
``s_axis_tready``  515 to 529 ps  667 to 687 ps  310 to 315 ps  388 to 393 ps
``m_axis_tdata``   464 to 524 ps  483 to 546 ps  274 to 307 ps  283 to 320 ps
``m_axis_tvalid``  588 to 607 ps  716 to 741 ps  341 to 348 ps  413 to 416 ps
``m_axis_tlast``   578 to 594 ps  600 to 615 ps  336 to 337 ps  348 ps
``m_axis_tuser``   549 to 558 ps  569 to 578 ps  318 ps         328 ps
``apb_prdata``     216 to 302 ps  228 to 313 ps  124 to 161 ps  130 to 167 ps
``apb_pready``     295 to 325 ps  387 to 412 ps  160 to 169 ps  199 to 211 ps
``apb_pslverr``    261 to 273 ps  271 to 284 ps  144 to 145 ps  149 to 150 ps
``irq``            231 to 235 ps  241 to 245 ps  126 to 127 ps  131 ps
``scan_out``       266 to 641 ps  274 to 667 ps  148 to 371 ps  153 to 384 ps
=================  =============  =============  =============  =============

``make views`` loads each output of the database to the same point and fails
unless every early table is within 5 ps of the timer's min-path arrival and
every late table within 5 ps of its max-path arrival. The views of run
release-12 read 0.7 to 2.3 ps earlier than the timer at SS and 0.7 to 2.2 ps
earlier at FF, because a table leaves out the block's own wire from the
output's driver to the pin under the chip's load. The figures are in
``mannar_rvd_ss.arcs.txt`` and ``mannar_rvd_ff.arcs.txt``.

Power
=====

The block has one supply, ``VDD`` and ``VSS``, with no power domain or
retention. In the sustained workload (the bench's ``workload`` run, 140 words
a slice at 1.1 GHz) sign-off measured 88.5 mW at TT on run release-12, of
which 54.5 mW is in the memories and 2.7 mW is leakage. The bench's time step
is 1 ps, so each ``core_clk`` cycle of the run lasts 0.910 ns. The figure is an
estimate. The memories' share comes from their stated powers, and glitches
are left out because the activity comes from a simulation without cell
delays. The two instances draw about 177 mW.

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
block's own drop in the workload is 0.82% on VDD and 1.07% on VSS (run
release-12). This is an estimate. The memories draw the specification's powers
scaled to 1.1 GHz, 2.2 mW for each 256x128 RAM, 1.1 mW for each register
file and 0.44 mW for each 64x28 RAM. The chip's grid, bumps and package may
therefore drop 1.18% on VDD and 0.93% on VSS at the block's pads. VSS is the
tighter rail because the south macro row lies 43 um from the nearest VSS
bumps and 18 um from the VDD ones.

Scan
====

Scan is full: every flop but the four reset-synchronizer flops is a scan flop,
the 134 spare flops included, and the memories are not scanned. The chains
are stitched by placement, and chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``. Run release-12 has these lengths:

====================  ========  ======
chains                clock     flops
====================  ========  ======
0, 1, 2, 4, 5 and 6   core_clk  1,856
3                     core_clk  1,857
7                     apb_clk   153
====================  ========  ======

During shift, run both clocks at 100 MHz and hold ``scan_en`` and
``test_mode`` at 1. ``scan_en`` also opens every unit clock gate, and
``test_mode`` takes each internal reset from its port. The memory clock
gates' test enable is tied low, so in shift a memory is clocked only in a
cycle in which the shifting flops happen to raise its own enable. No scan
flop is clocked behind these gates, so shift needs no memory clock. The
memories' contents and read data during shift do not matter, because the
memories are not scanned and no capture result is taken from them, and
their contents after a scan test are not defined. In capture the memories
are clocked as in normal operation. Every scan flop
(``SDFHx1``) shifts out its inverted state, so a chain inverts its data once
for each flop: chains 0, 1, 2, 4, 5 and 6 return what you shift in, and
chains 3 and 7 return its inverse. The shift mode is signed off with
+412.7 ps of setup slack at SS (run release-12). No capture mode is timed.

Long buses
==========

The lanes, the transform and the output unit are joined by 64-bit buses that
cross most of the block, each with a flop station on the way. None of them
reaches a port, so they set no budget for the chip. The *Bus table* lists
them as routed. On run release-12 the tightest is the bitstream bus from the
dispatch to the lanes, at +123 ps of setup slack at SS. Next is the weight
write bus at +164 ps, an estimate because it ends in the memories. Its second
rank is one rank in each lane, and its hops run 63 to 92 um from the first
rank to the lanes' ranks and 64 to 87 um on to the memories. Every other bus
has at least +203 ps.

Spare cells and metal-only changes
==================================

The block carries 67 clusters of spare cells for a fix after tape-out, spread
over the standard-cell area to put a full cluster within 30 um of every logic
cell. Each holds four ``NAND2x1``, four ``NOR2x1``, four ``INVx2``,
two ``AO21x1``, two ``OA21x2``, one ``XOR2xp5``, two ``AO22x1`` (a
multiplexer with an inverter), one ``BUFx4`` and two scan flops
(``SDFHx1``), all LVT, with their inputs on the cluster's own ``TIELOx1``
cells. The specification (section Floorplan) gives the sites and the reasons.
On run release-12 ``make spare-cells`` finds all 67 clusters full, 1,474
spare cells and 402 tie cells in 1.62% of the standard-cell area, none of
them used, and a full cluster within 26.4 um of every logic cell.
The hand-off netlist, the SPEF and the GDS hold every spare as a placed cell
named ``spare_<cluster>_<kind>_<index>``, so you see them in your own
checks. The spare flops are on the scan chains and on a free-running leaf of
``core_clk``, or of ``apb_clk`` for cluster 10 beside the APB registers.
Their D inputs are tied and their outputs feed only the chain.

A metal-only change is made by ``make eco`` and signed off by
``make eco-signoff``, as *Metal-only ECOs* describes. It rewires spares and
existing nets by pin, routes only the nets whose pins change on M2 to M7,
and keeps every other wire. Sign-off then holds the changed layout to the
same limits and proves that the base layers, cell places, pins and the clock
tree are those of the release, and that no more nets were routed than were
edited. You receive a new netlist, SPEF, GDS and timing views, and the LEF
stays as it is. The stage has been run, with a trial change that is not
released, on release 2.0's database (run trial-2, whose sign-off passed)
and on release 2.1's (run trial-3, whose sign-off was not run). It has not
been run on release 2.2's database.

What changes for the chip top
=============================

Release 2.2 is release 2.1's function with the two repairs above, built
again from synthesis, so every hand-off view but the LEF is new. Release 2.1
is release 2.0's function with a clock gate at every memory clock pin. The
chip top takes release 2.2 in place of either:

* The function, the register map and ``ID`` (0x52D50101) are release 2.0's.
  The memory clock gates change only power, and the repairs make the ports
  do what the interface description always stated, so the version field,
  which counts changes of the register map and function, stays as it is.
  *Mannar-RVD interface* gives the register and the rule.
* ``core_clk`` runs at 1.1 GHz (0.909 ns), and ``apb_clk`` and scan shift
  at 100 MHz, as in release 2.0. The modes are the same (func and shift).
* The outline, pins and supply ports are release 2.0's, which are release
  1.3's.
* The bump map and the port budgets in ns are unchanged.

The gating lowers power, and each new layout moves the clock arrivals, the
port slacks, the clock-to-output ranges, the IR drop and the scan chain
lengths. Use this page's figures (run release-12) for them.

Views
=====

``make views`` builds the hand-off views from the final routed database into
``views/`` of the build folder (``build/flow/views/``). Nothing there is
committed.

==============================  ==============================  ==============================
file                            models                          leaves out
==============================  ==============================  ==============================
``mannar_rvd.gds``              every layer, streamed from the  the memories' layouts (empty
                                routed database with the kit's  cells)
                                cell layouts
``mannar_rvd.lef``              outline, pins on M4, M5 and     antenna data
                                M9, obstructions M1 to M9 with
                                a window at each pin
``mannar_rvd.v``                scan-inserted netlist after     filler, tap and decap cells,
                                routing                         supply pins
``mannar_rvd.func.sdc``         functional clocks, port         the reasons for the exceptions
                                budgets and exceptions
``mannar_rvd.shift.sdc``        scan shift at 100 MHz           capture modes
``mannar_rvd_ss.lib``           late clock-to-output, input     OCV, clock uncertainty, port
                                setup and hold, clock tree at   budgets, the reset pins' paths
                                SS (0.63 V, 100 C)              to the handshake outputs, the
                                                                shift mode, power
``mannar_rvd_ss_early.lib``     the same at SS, with the        as for ``mannar_rvd_ss.lib``
                                earliest clock-to-output
``mannar_rvd_ff.lib``           late view at FF (0.77 V, 0 C)   as for ``mannar_rvd_ss.lib``
``mannar_rvd_ff_early.lib``     early view at FF                as for ``mannar_rvd_ss.lib``
``mannar_rvd.ss.spef``          every signal net, for the SS    supply nets
                                session
``mannar_rvd.ff.spef``          the same, for the FF session    supply nets
``mannar_rvd.func.ports.txt``   slack of each functional        the shift mode
                                interface at SS and FF
``mannar_rvd.shift.ports.txt``  slack of the scan ports and     the functional mode
                                resets in shift
``mannar_rvd_ss.arcs.txt``      each output's early and late    OCV
                                table against the timer at SS
``mannar_rvd_ff.arcs.txt``      the same at FF                  OCV
==============================  ==============================  ==============================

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
the whole outline from M1 to M9.

The obstruction of each pin layer is cut around every port, so that no
obstruction lies on a pin. The window is the port's outline, widened across
the layer's routing direction by the spacing that its shapes need: 0.024 um
for the signal pins on M4 and M5, and 1.0 um for the six 1.8 um M9 straps of
a supply port, which run 16 um under the pad. Along the routing direction the
window stops at the pin's ends, because the pin's own wire or strap goes on
into the block there and stays obstructed. Each M9 window ends where the next
strap of the grid begins, and ``make views`` fails if a window takes in any
metal of the other rail.

``make views`` then reads the abstract into a fresh OpenROAD session with the
routed database (``reports/views_abstract_check.txt``) and fails unless:

* every one of the 269 ports (239 signal pins, 15 ``VDD`` and 15 ``VSS``
  ports) has a shape that no obstruction on its layer overlaps,
* every signal pin has its shapes on M4 or M5 only,
* each supply has exactly one M9 port under each of its bump pads,
* the obstructions and the pin windows together cover the outline on every
  routing layer from M1 to M9.

The abstract of run release-12 passes all four, with 269 of 269 ports clear
of the obstructions. The abstract of run release-2, with one obstruction over
the outline on each layer, fails the first of these for all 269 ports. The
abstract carries no antenna data, so check antennas on the chip's nets into
the block in the merged GDS.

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
in the project's constraints.

Each mode's SDC of run release-12 was read alone in OpenSTA
(``scripts/sdc_reread.tcl``, as ``make sdc-reread`` runs it) with the
hand-off netlist (``mannar_rvd.v``), both corners' SPEF, the kit's SS and FF
Liberty and the memories' typical-only Liberty, and gives the worst slacks
below. They are estimates where a path passes a memory. Four of the eight
figures equal sign-off's to 0.1 ps. Setup in the functional mode reads
+8.7 ps at SS on a path from ``s_axis_tdata[58]`` and +193.8 ps at FF on one
from ``s_axis_tvalid``, 1.4 ps and 0.4 ps under sign-off's +10.1 ps and
+194.2 ps on the same paths, because the SDC refers those ports' budget to
the clock pin of one register, the one nearest the mean arrival over both
corners, while sign-off refers it to the mean arrival at each corner itself.
The shift SDC holds ``scan_en`` and ``test_mode`` at 1 by case analysis. Its
worst hold is +35.7 ps at SS and +11.8 ps at FF, from one spare flop to the
scan input of the next (``spare_28_flop_0`` to ``spare_28_flop_1``), where
sign-off's shift figures are +28.0 ps on a transform path into
``u_idct.u_row.a0_q`` and +3.1 ps on a dispatch path into
``u_dispatch.desc_room``, whose data-pin checks the case analysis takes out.

=====  =========  ========  =========  ========
mode   setup SS   hold SS   setup FF   hold FF
=====  =========  ========  =========  ========
func   +8.7 ps    +28.0 ps  +193.8 ps  +3.1 ps
shift  +412.7 ps  +35.7 ps  +647.3 ps  +11.8 ps
=====  =========  ========  =========  ========

Timing models
-------------

The late view of each corner is written by ``write_timing_model`` in a
session with its own corner alone, because with several corners loaded every
view takes the slow corner's clock-to-output. The session reads the
functional SDC without its driving cells, because the model would count the
clock pin's driver into every arc, and then that corner's parasitics. The
view has the setup and hold of each input against its clock pin, a recovery
check on each reset pin, the clock-to-output of each output, the clock tree
delays and the pin capacitances. It leaves out OCV, clock uncertainty, the
port budgets, the path from a reset pin to the handshake outputs that it
closes, the shift mode and power. No port path passes a memory, so the views
do not rest on the memories' typical-only timing.

``write_timing_model`` builds each clock-to-output table from the latest
arrival at the output alone. The early view is therefore generated by
``flow/views.tcl`` from the late view in the same session: each output's rise
and fall tables are moved by the timer's min-path arrival less its max-path
arrival, both taken without OCV and without load, as the model is. The library
is renamed (``mannar_rvd_ss_early``, ``mannar_rvd_ff_early``) so that both
views of a corner can be loaded together, and its ``comment`` says how it was
generated. The input checks, the clock tree delays and the transition tables
are those of the late view.

Parasitics
----------

The SPEF holds every signal net of the routed database. ASAP7 has one set of
extraction rules, so the two files hold the same parasitics, and each is named
for the corner whose session reads it.
