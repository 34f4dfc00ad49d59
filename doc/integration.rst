=================
Integration notes
=================

Mannar-RVD is hardened as one flat block and placed twice in the playback
chip's media strip, once for each stream. This page is what you need to place,
connect, time, power and test it. Figures name the run that measured them.
Release 1.3 is release 1.2's layout changed in metal alone (see `Release
1.3`_), and neither release changed the ports or their budgets. Release 1.2
(runs release-7 and release-8) changed the layout of release 1.1. The
sign-off figures are in the README, and the tables of port slack and
clock-to-output below are release 1.1's (run release-5), which were not
measured again.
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

The pin positions are those of run release-5. Every south pin lies between
the south macros, in the three gaps nearest the centre, and
``apb_pwdata[31:28]`` are not read by the block.

Every port has a flop at the boundary, and ``irq`` is a level from an
``apb_clk`` flop. Signals inside the block use M2 to M7, and M8 and M9 carry
its power mesh. The abstract obstructs M1 to M9 over the whole outline, except
a window at each pin (see `Abstract`_), so the chip's routing must go around
the block and reach each signal pin on its own layer from outside the edge.

Clocks
======

``core_clk`` runs at 1.0 GHz and ``apb_clk`` at 100 MHz, with no phase
relation. Both enter at the south centre, and each has its own balanced tree.
The block's registers see the clock later than its pin by the tree's
insertion delay. Sign-off (run release-5) measured the mean arrival at the
registers, with a ``BUFx2_ASAP7_75t_R`` at the pin and 5% OCV, as below.

========  ======  ======  ======  =======================
clock     period  SS      FF      port registers within
========  ======  ======  ======  =======================
core_clk  1.0 ns  441 ps  252 ps  34 ps of the mean at SS
apb_clk   10 ns   115 ps  64 ps   11 ps of the mean at SS
========  ======  ======  ======  =======================

The port budgets count from this mean arrival, so clock the chip's flops that
talk to the block near it. The Liberty views give the tree without the driver
and without OCV, as the clock pins' ``min_clock_tree_path`` and
``max_clock_tree_path``: 314 to 459 ps for ``core_clk`` and 70 to 98 ps for
``apb_clk`` at SS (run release-5).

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
release-5 meets these bounds with +951 ps for ``core_rst_n`` and +9,955 ps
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
hand-off views of run release-5 (``mannar_rvd.func.ports.txt``). The output
columns give the earliest and the latest change at the pin after the clock
edge at the block's clock pin, with 5% OCV.

=========================  =========  =======  =========  =======  =============
ports                      setup SS   hold SS  setup FF   hold FF  outputs at SS
=========================  =========  =======  =========  =======  =============
``s_axis_`` inputs         +68 ps     +31 ps   +274 ps    +14 ps
``s_axis_tready``          +169 ps    +173 ps  +336 ps    +84 ps   592 to 822 ps
``m_axis_tready``          +64 ps     +63 ps   +302 ps    +27 ps
``m_axis_`` outputs        +204 ps    +101 ps  +380 ps    +53 ps   520 to 838 ps
``apb_`` inputs            +4,183 ps  +55 ps   +4,540 ps  +19 ps
``apb_`` outputs, ``irq``  +4,727 ps  +103 ps  +4,846 ps  +49 ps   216 to 366 ps
=========================  =========  =======  =========  =======  =============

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
so the late view puts it 137 to 158 ps too late at SS (81 to 84 ps at FF).
On the other outputs the gap is 11 to 152 ps at SS, the largest on
``m_axis_tvalid``, which the reset synchronizer also drives.

The table gives the clock-to-output of each group of outputs in both views,
at the middle load of their tables (23.04 fF, or 11.52 fF for ``scan_out``,
whose tables start at a lower load), on run release-5's database.

=================  =============  =============  =============  =============
outputs            early SS       late SS        early FF       late FF
=================  =============  =============  =============  =============
``s_axis_tready``  572 to 579 ps  716 to 730 ps  328 to 334 ps  412 to 414 ps
``m_axis_tdata``   497 to 563 ps  518 to 584 ps  297 to 320 ps  309 to 331 ps
``m_axis_tvalid``  584 to 592 ps  730 to 744 ps  333 to 339 ps  418 to 420 ps
``m_axis_tlast``   540 to 550 ps  560 to 571 ps  312 ps         323 ps
``m_axis_tuser``   550 to 563 ps  571 to 584 ps  322 ps         332 to 333 ps
``apb_prdata``     218 to 254 ps  230 to 268 ps  123 to 140 ps  129 to 147 ps
``apb_pready``     293 to 301 ps  332 to 343 ps  158 to 162 ps  180 to 181 ps
``apb_pslverr``    306 to 311 ps  317 to 323 ps  165 to 168 ps  171 to 174 ps
``irq``            218 to 224 ps  229 to 234 ps  120 ps         125 ps
``scan_out``       281 to 632 ps  293 to 650 ps  158 to 371 ps  164 to 380 ps
=================  =============  =============  =============  =============

``make views`` loads each output of the database to the same point and fails
unless every early table is within 5 ps of the timer's min-path arrival and
every late table within 5 ps of its max-path arrival. The views of run
release-5 read up to 2.0 ps earlier than the timer, because a table leaves
out the block's own wire from the output's driver to the pin under the chip's
load. The figures are in ``mannar_rvd_ss.arcs.txt`` and
``mannar_rvd_ff.arcs.txt``.

Power
=====

The block has one supply, ``VDD`` and ``VSS``, with no power domain or
retention. In the sustained workload (the bench's ``workload`` run, 140 words
a slice at 1.0 GHz) sign-off measured 108.4 mW at TT on run release-5, of
which 77.6 mW is in the memories and 2.7 mW is leakage. The memories' share
is an estimate from their stated powers, and glitches are left out because
the activity comes from a simulation without cell delays. The two instances
draw about 217 mW.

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
block's own drop in the workload is 0.99% on VDD and 1.19% on VSS (run
release-5, an estimate from the memories' stated powers). The chip's grid,
bumps and package may therefore drop 1.00% on VDD and 0.81% on VSS at the
block's pads. VSS is the tighter rail because the south macro row lies 43 um
from the nearest VSS bumps and 18 um from the VDD ones.

Scan
====

Scan is full: every flop but the four reset-synchronizer flops is a scan flop,
the 134 spare flops included, and the memories are not scanned. The chains
are stitched by placement, and chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``. Run release-7 has these lengths:

====================  ========  ======
chains                clock     flops
====================  ========  ======
0, 2, 3, 4 and 6      core_clk  1,840
1 and 5               core_clk  1,839
7                     apb_clk   153
====================  ========  ======

During shift, run both clocks at 100 MHz and hold ``scan_en`` and
``test_mode`` at 1. ``scan_en`` also opens every clock gate, and
``test_mode`` takes each internal reset from its port. Every scan flop
(``SDFHx1``) shifts out its inverted state, so a chain inverts its data once
for each flop: chains 0, 2, 3, 4 and 6 return what you shift in, and the
others return its inverse. The shift mode is signed off with +485 ps of setup slack at SS (run
release-5). No capture mode is timed.

Long buses
==========

The lanes, the transform and the output unit are joined by 64-bit buses that
cross most of the block, each with a flop station on the way. None of them
reaches a port, so they set no budget for the chip. The *Bus table* lists
them as routed. On run release-5 the tightest is the bitstream bus from the
dispatch to the lanes, at +40 ps of setup slack at SS. Every other bus has at
least +183 ps, the least being the weight write bus, whose slack into the
memories is an estimate.

Spare cells and metal-only changes
==================================

The block carries 67 clusters of spare cells for a fix after tape-out, spread
over the standard-cell area so that every logic cell has a full cluster
within 30 um. Each holds four ``NAND2x1``, four ``NOR2x1``, four ``INVx2``,
two ``AO21x1``, two ``OA21x2``, one ``XOR2xp5``, two ``AO22x1`` (a
multiplexer with an inverter), one ``BUFx4`` and two scan flops
(``SDFHx1``), all LVT, with their inputs on the cluster's own ``TIELOx1``
cells. The specification (section Floorplan) gives the sites and the reasons.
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
stays as it is. Release 1.3 is such a change (below).

Release 1.3
===========

Release 1.3 adds the register ``EVENTS_SET`` at 0x01C, through which
software sets any ``EVENTS`` bit to test ``irq`` and its handler, and
``ID`` reads 0x52D50101, whose version field (0x0101) marks the metal
revision. *Mannar-RVD interface* gives the register and its outcomes. The
change is the metal-only ECO ``eco/events_set`` on release 1.2's routed
database: no cell is added, removed, moved or resized, and only the 41
nets that the edit changed are routed again. It uses twelve spare gates
and no spare flop.

=======  ==================================  ==================================
cluster  spares used                         left of those kinds
=======  ==================================  ==================================
3        nand2_2, nand2_3, nor2_0, nor2_1,   2 nand2, 1 nor2, 1 ao21, 1 mux
         nor2_2, ao21_0, mux_0
9        ao21_1, mux_1                       1 ao21, 1 mux
11       inv_0, oa21_0                       3 inv, 1 oa21
25       oa21_1                              1 oa21
=======  ==================================  ==================================

Every cluster still holds a cell of each kind, so the 30 um reach holds
(26.8 um) and 1.62% of the standard-cell area is left in spares.

Of the hand-off views, the GDS, the netlist, both SPEF files and the four
Liberty views change. The LEF and both SDC files are release 1.2's. The
release 1.3 views come from the copy's build folder,
``build/eco/events_set/build/flow/views/``, and those of release 1.2 from
``build/flow/views/``.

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

The abstract of run release-5 passes all four, with 269 of 269 ports clear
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

Each mode's SDC of run release-5 was read alone in OpenSTA (``make sdc-reread``,
``reports/sdc_reread_func.txt`` and ``reports/sdc_reread_shift.txt``) with
the hand-off netlist (``mannar_rvd.v``), both corners' SPEF, the kit's SS and
FF Liberty and the memories' typical-only Liberty, and gives the worst slacks
below. They are estimates where a path passes a memory. Every figure of the
functional mode but setup at FF, and both setup figures of the shift mode,
equal sign-off's to 0.1 ps. Setup at FF in the functional mode reads 0.3 ps
under sign-off's on a path from ``scan_in[6]``, which passes no memory: the
SDC refers that port's budget to the clock pin of one register, the one
nearest the mean arrival over both corners, while sign-off refers it to the
mean arrival at FF itself. The shift SDC holds ``scan_en`` and
``test_mode`` at 1 by case analysis. At SS its worst hold is the input path
from ``s_axis_tvalid`` that sign-off also finds, 1.1 ps under sign-off's
+30.6 ps for the same reason. At FF it reads +10.6 ps on
``u_core_ctrl.slice_total``, where sign-off's shift figure is +8.2 ps on a
transform path that does not come out worst under the SDC's case analysis.

=====  =========  ========  =========  ========
mode   setup SS   hold SS   setup FF   hold FF
=====  =========  ========  =========  ========
func   +7.9 ps    +30.6 ps  +248.9 ps  +8.2 ps
shift  +485.4 ps  +29.5 ps  +728.9 ps  +10.6 ps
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
