===========================================================
route-2: routed layout at RTL freeze and the whole sign-off
===========================================================

Run: ``make gds views`` on the RTL of commit 0607f9a (decoder with prepared
windows, dequantizer in sum and carry rows) with the flow of commit a7e860d,
then ``signoff run signoff/mannar_rvd.toml -j 8 --record``, every group.

The flow's own figures, setup at SS and hold at SS and FF, in ps:

===================  =======  =======  ===========  =====  ======  ======
stage                WNS      TNS      hold SS/FF   util.  cells   SLVT
===================  =======  =======  ===========  =====  ======  ======
place                +5.6     0        +31.2/+14.8  60.0%  74,054  0.0%
chains               -13.3    -47.8    +31.2/+14.0  60.0%  74,066  0.0%
clock tree, repair   +10.2    0        +22.3/+9.1   62.3%  84,685  0.1%
global route         +4.3     0        +23.0/+10.2  62.4%  85,346  0.2%
routed, extracted    +18.4    0        +22.8/+2.3   62.4%  85,346  0.2%
===================  =======  =======  ===========  =====  ======  ======

The router ended with no violation (20,071, 2,288, 1,485, 31, 0 over its
passes), 480,274 um of signal wire and 844,784 vias.

Sign-off passed lock, design, bench (all ten runs), coverage (100% of lines,
99.7% of branches), mutants (30 of 30, 19 of 20 in control logic), gate
simulation on both netlists, equivalence, RTL against the netlist, size,
structure, crossings, placement, macros, grid, routing, power, DRC (no
marker beyond the 17 rules that stock blocks break, on 89 of 442 windows),
LVS, corners, parasitics, setup and hold in func and shift at SS, TT and FF,
sdc, constrained, exceptions and goals. Its figures went to
``runs/signoff.csv``. The verdict line read FAIL, because most rows of the
pending list still spoke of the unrouted design; those rows are gone now.
What failed on its own merits::

  fail slew/func/SS: 1 pins over; worst place11259/A 0.3232 ns (at most 0.32)
  fail slew/func/TT: 118.2 ps (at most 60),
       g_lane[2].u_mosaic.read_address_q[2]/CLK; 74 of 12901 pins over
  fail drop/VDD: 5.8401 % (at most 2), 40.9 mV at
       g_lane[3].u_lane.u_dequant.u_ram.u_macro (224.449, 5.28)
  fail drop/VSS: 7.7799 % (at most 2), 54.5 mV at
       g_lane[0].u_lane.u_ring.u_ram.u_macro (7.258, 18.72)

=========================  =====================
figure                     route-2 (sign-off)
=========================  =====================
setup slack, func SS       +18.4 ps
hold slack, func FF        +2.3 ps
setup slack, shift SS      +565 ps
clock latency, core_clk    400 ps (SS)
clock skew                 77.5 ps
port skew                  47.9 ps
power (workload)           108.1 mW, 77.6 of it in the macros
IR drop                    5.84% VDD, 7.78% VSS
cell area                  11,760 um2
utilization                62.7%
=========================  =====================

The slew pin is fixed by the closing ECO stage, which swaps its driver for the
SLVT buffer of the same footprint, and the IR drop is halved and more by a
wider M8/M9 mesh built after routing. Both are measured in route-3. The clock
slew behind lane 2's mosaic gate is open: the gated tree there has long leaf
nets near the slice buffers.

The project's own checks on this layout: the scan shift simulation passed on
all eight chains (1,821 flops each on chains 0 to 6 and 151 on chain 7), the
Vt check read 0.2% SLVT, the floorplan check passed every item, and the bus
table lists six buses over a third of the core width.

.. image:: route-2.png
