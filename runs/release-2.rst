=========
release-2
=========

The signed-off run of release 1.0: ``make signoff`` on a fresh clone of the
project with an empty ``build/``, then ``signoff run --release`` on the same
build. The flow ran from commit d5a8e83 (RTL frozen at 0607f9a). Before the
sign-off step the clone was brought to commit 1dc5d61, whose changes over
d5a8e83 are the bus table written from this build and two run records. No
input of a flow stage changed, so every stage stayed up to date. Both
sign-off runs were started on that commit side by side, each on 7 cores,
since sign-off only reads the build.

Verdicts
========

::

  SIGNOFF PASS mannar_rvd: 31 passed; not applicable: frozen, antenna, levels

That is the last line of both runs: the sign-off run of ``make signoff``
and the release run (``--release``: nothing open, the planted fault of a
stale bus table caught, the figures within 2% of route-4's record). The
project's own checks that ``make signoff`` runs next all passed:
``FOUR-STATE PASS``, the scan shift through all eight chains (chain 3 not
inverted, the others inverted, as expected), ``VT MIX PASS: SLVT 0.2% of
94904 logic cells``, the floorplan and scan check (7 passed) and the macro
derate check.

Flow
====

==========================  ==========  ==========  ==========  ==========
stage                       setup SS    hold SS     hold FF     cells
==========================  ==========  ==========  ==========  ==========
placement                   +5.6 ps     +56.2 ps    +21.9 ps    75,863
clock tree                  +5.4 ps     +38.4 ps    +18.7 ps    94,356
global routing              +9.6 ps     +35.4 ps    +16.8 ps    94,904
final (flow's extraction)   +17.4 ps    +3.6 ps     +10.1 ps    94,904
sign-off                    +17.4 ps    +16.4 ps    +10.1 ps    94,904
==========================  ==========  ==========  ==========  ==========

With M2 and M3 held back by 0.5 and 0.3, the first global route needed 6
extra iterations (release-1: 48) and the incremental update ended at once.
Detailed routing ended with no violation. The ECO swapped nine drivers to
SLVT.

Sign-off figures
================

=============================  ===========  ===========  ================
figure                         route-2      release-2    limit
=============================  ===========  ===========  ================
IR drop VDD                    5.84%        0.96%        2%
IR drop VSS                    7.78%        1.19%        2%
clock pin slew at TT           118.2 ps     44.4 ps      60 ps
clock skew (all registers)     77.5 ps      76.0 ps      reported
port register skew core_clk    32.5 ps      31.2 ps      50 ps
worst data slew at SS          323.2 ps     319.8 ps     320 ps
setup SS func                  +18.4 ps     +17.4 ps     0
hold SS                        +22.8 ps     +16.4 ps     0
hold TT                        +11.3 ps     +21.1 ps     0
hold FF                        +2.3 ps      +10.1 ps     0
setup SS shift                 +565 ps      +558 ps      0
power (TT, workload)           108.1 mW     108.9 mW     reported
utilization                    62.7%        64.5%        reported
wire length                    480,274 um   512,817 um   reported
DRC (sampled windows)          0            0            0
=============================  ===========  ===========  ================

The worst VDD point is the buffer of a memory clock pin at (77.8, 33.8) and
the worst VSS point the one at (14.0, 34.0), both by lane 1's and lane 0's
bit buffers. Drop maps: ``release-2_drop_vdd.png`` and
``release-2_drop_vss.png`` (full red at 14 mV, 2%).

The worst data slew at SS is 0.2 ps inside its limit, on a pin that the
flow's extraction put under the ECO's 300 ps, so the margin there is thin.

Clock tree
==========

Insertion (mean), skew and worst clock pin slew of each tree at SS, in ps,
from ``scripts/clock_report.tcl`` on the routed databases of route-2 (2) and
release-2 (R2), with their extracted parasitics:

====================================  =====  ======  ======  ======  =======  =======  =======
tree                                  sinks  mean 2  skew 2  slew 2  mean R2  skew R2  slew R2
====================================  =====  ======  ======  ======  =======  =======  =======
apb_clk (free)                        153    136.2   21.8    60.1    155.7    31.4     25.5
core_clk (free)                       2286   439.8   51.5    54.2    451.1    69.6     52.3
g_lane[0].u_lane.u_gate_decode.u_icg  1115   420.0   46.0    83.8    419.3    28.9     28.5
g_lane[0].u_lane.u_gate_read.u_icg    80     471.6   26.9    58.6    451.1    8.3      27.9
g_lane[0].u_mosaic.u_gate.u_icg       329    444.4   48.6    95.2    428.1    23.7     28.2
g_lane[1].u_lane.u_gate_decode.u_icg  1115   440.8   43.4    96.5    448.4    22.8     30.0
g_lane[1].u_lane.u_gate_read.u_icg    80     481.3   46.1    94.8    467.9    11.5     33.2
g_lane[1].u_mosaic.u_gate.u_icg       329    450.5   50.7    96.4    432.4    27.7     28.2
g_lane[2].u_lane.u_gate_decode.u_icg  1115   415.4   41.6    81.1    432.5    27.8     33.0
g_lane[2].u_lane.u_gate_read.u_icg    80     446.9   19.2    58.8    459.0    7.6      27.9
g_lane[2].u_mosaic.u_gate.u_icg       329    445.5   61.6    136.5   457.6    19.7     28.3
g_lane[3].u_lane.u_gate_decode.u_icg  1115   414.1   32.9    79.1    424.5    14.6     28.4
g_lane[3].u_lane.u_gate_read.u_icg    80     442.9   28.9    62.7    461.6    15.2     27.9
g_lane[3].u_mosaic.u_gate.u_icg       329    413.6   57.8    111.7   428.6    23.6     28.1
u_dispatch.u_gate.u_icg               151    447.0   34.4    97.0    434.4    66.8     31.9
u_idct.u_gate.u_icg                   3444   419.1   24.6    34.0    438.7    30.8     33.1
u_output.u_gate.u_icg                 799    429.1   47.5    27.5    441.4    43.7     27.9
====================================  =====  ======  ======  ======  =======  =======  =======

The free tree's worst slew is now 52.3 ps at SS, where route-4 had 130 ps on
one leaf. Sign-off's worst clock pin slew is 44.4 ps at TT.

