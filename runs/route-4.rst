=======
route-4
=======

The whole flow with the grid built once (top mesh in the power-grid stage,
M7 and macro straps from grid-1), the new clock-tree steps, no density bands,
slew and capacitance margins, a 25 ps hold margin with a last buffering round,
and the ECO on the routed database, from synthesis to GDS in ``build/flow``
(flow of commits 848b123 to 7c5762c, RTL of 0607f9a), followed by a whole
sign-off run with ``--record``. The verdict was SIGNOFF FAIL: 28 checks
passed, and ``drc`` and ``clocks`` failed.

Clock tree
==========

Each memory clock pin now has its own buffer, at most 33 um from the leaf
driver whose parent feeds it, and clock nets over a 60 um span are split by
30 um tiles (eight nets, 13 buffers). After the tree, repair_timing stalled
on hold at -36.7 ps at FF (RSZ-0064), on scan paths from a mosaic gate's
registers (211.5 ps at FF) to pixel station registers on the free tree
(280.2 ps). The last buffering round placed 2,664 buffers at those endpoints
in six rounds and left hold at +19.2 ps at FF after the tree.

Insertion (mean), skew and worst clock pin slew of each tree at SS, in ps,
from ``scripts/clock_report.tcl`` on the routed databases of route-2 (2)
and route-4 (4), with their extracted parasitics:

====================================  ======  ======  ======  ======  ======  ======  ======
tree                                  sinks   mean 2  skew 2  slew 2  mean 4  skew 4  slew 4
====================================  ======  ======  ======  ======  ======  ======  ======
apb_clk (free)                        153     136.2   21.8    60.1    169.7   44.2    26.2  
core_clk (free)                       2286    439.8   51.5    54.2    434.9   70.6    130.0 
g_lane[0].u_lane.u_gate_decode.u_icg  1115    420.0   46.0    83.8    405.6   30.4    33.2  
g_lane[0].u_lane.u_gate_read.u_icg    80      471.6   26.9    58.6    439.9   8.3     27.9  
g_lane[0].u_mosaic.u_gate.u_icg       329     444.4   48.6    95.2    413.5   23.0    32.7  
g_lane[1].u_lane.u_gate_decode.u_icg  1115    440.8   43.4    96.5    434.9   19.9    29.3  
g_lane[1].u_lane.u_gate_read.u_icg    80      481.3   46.1    94.8    453.8   12.1    33.5  
g_lane[1].u_mosaic.u_gate.u_icg       329     450.5   50.7    96.4    417.6   26.0    36.5  
g_lane[2].u_lane.u_gate_decode.u_icg  1115    415.4   41.6    81.1    417.1   24.1    31.1  
g_lane[2].u_lane.u_gate_read.u_icg    80      446.9   19.2    58.8    447.4   7.6     27.9  
g_lane[2].u_mosaic.u_gate.u_icg       329     445.5   61.6    136.5   446.5   19.1    30.8  
g_lane[3].u_lane.u_gate_decode.u_icg  1115    414.1   32.9    79.1    411.2   16.3    28.5  
g_lane[3].u_lane.u_gate_read.u_icg    80      442.9   28.9    62.7    445.7   8.7     27.8  
g_lane[3].u_mosaic.u_gate.u_icg       329     413.6   57.8    111.7   416.9   20.3    32.4  
u_dispatch.u_gate.u_icg               151     447.0   34.4    97.0    419.8   74.2    35.7  
u_idct.u_gate.u_icg                   3444    419.1   24.6    34.0    423.7   27.9    33.3  
u_output.u_gate.u_icg                 799     429.1   47.5    27.5    430.7   51.9    27.4  
====================================  ======  ======  ======  ======  ======  ======  ======

Every gated tree came under 37 ps of slew, from up to 136 ps. The free tree
read 130 ps at one leaf, the only clock net over 55 ps: its driver had been
legalized above lane 2's weight memory, and its 20 station registers sat in
the south-edge channels on either side of the memory, 25 um away. The net
routed on M2 and M3. Sign-off read 124.3 ps at TT at eight of its pins
(limit 60). The clock stage now legalizes before it splits, and also splits
nets with a sink more than 24 um from the driver (commit aabb95e). On
route-4's database that rule split 31 nets with 47 buffers.

Grid
====

Sign-off's IR check passed on both rails, fed at the 270 points of each:

=====  =============  =============  ====================================
rail   route-3        route-4        worst point (route-4)
=====  =============  =============  ====================================
VDD    1.46%          0.98%          clkbuf_macro_11 (77.8, 33.8)
VSS    2.40%          1.21%          clkbuf_leaf_118 (14.9, 16.7)
=====  =============  =============  ====================================

DRC failed on M7.W.2, the deck's maximum M7 width of 0.64 um, at 88 markers
on the 0.864 um M7 straps. pdngen also takes only the widths of M7's table
(0.032, 0.16, 0.288, 0.416 and 0.544 um). The straps are now 0.544 um a
rail every 2.7 um, 26% more copper than route-4's (commit 7003cf4).

Timing and electrical
=====================

==========================  ===========  ===========
figure                      route-2      route-4
==========================  ===========  ===========
setup SS (func)             +18.4 ps     +22.2 ps
hold FF (func and shift)    +2.3 ps      +8.5 ps
hold SS                     +22.8 ps     +25.6 ps
setup SS (shift)            +565 ps      +564 ps
worst data slew at SS       323.2 ps     315.9 ps
clock skew (sign-off)       77.5 ps      83.7 ps
cells placed                85,346       94,656
cell area (um2)             11,760       12,455
utilization                 62.7%        64.5%
power (TT, workload)        108.1 mW     108.7 mW
wire length (um)            480,274      514,245
==========================  ===========  ===========

The closing ECO swapped six drivers (four station flops) to SLVT. The worst
data slew in sign-off was 315.9 ps against 320 ps on a pin that the flow's
own extraction had under the ECO's 310 ps, so the ECO now takes pins within
20 ps of the limit. The 9,310 more cells are hold buffers and the last
round's buffers, of the 25 ps margin.

Global routing had no overflow. Detailed routing ended with no violation.
LVS, equivalence, the RTL match, gate simulation, crossings, coverage and
mutants passed. The bus table was rebuilt from this database, and the
rebuilt check and the planted fault of a stale table passed.
