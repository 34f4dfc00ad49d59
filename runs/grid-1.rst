======
grid-1
======

Static IR drop of grid variants on route-2's routed layout, with route-3's
top mesh, to choose the grid of the next run. Each variant rebuilt the whole
grid on ``6_final.odb`` of route-2 with the grid stage's own script, and was
then analysed with sign-off's IR script and power of route-3's sign-off run
(TT, the ``workload`` run), fed at the same 270 points of each rail (three on each M9 strap under a pad). The
cells' power and places are those of route-2, so the figures judge the grid,
not a signed-off layout. Nothing here was run through DRC or routing.

Cause
=====

Route-3 read 2.40% on VSS (16.8 mV) and 1.46% on VDD, both at lane 1's
weight memory on the south edge. The drop map shows the whole south row
high for VSS, whose nearest bumps are 43 um north of the south edge against
18 um for VDD. Across the line y = 30 um, 72 mA of VSS current flows south,
59 mA of it in M9 and 10 mA in M7, against 27 mA for VDD. The weight
memories draw 2.2 mW in 88 um2, the densest load of the block, and their
macro grid (M5 at 2.16 um, one M6 strap a rail over a 6 um tall macro) added
about 6 mV above the cells around them. Even a top mesh of no resistance had
left 1.57% (route-3), so the lower layers had to change.

Variants
========

=======  ===========================================================  ========  ========
variant  change                                                       VDD       VSS
=======  ===========================================================  ========  ========
base     route-3 grid rebuilt (M7 0.288 um, macro M5 2.16 / M6 5.4)   1.46%     2.41%
A        weight memories' own grid: M5 1.08 um, M6 1.2 um             1.09%     2.13%
B        every macro grid: M5 1.08 um, M6 2.7 um                      0.94%     1.55%
C        M7 straps 0.864 um                                           1.22%     1.53%
D        C, B, and A over the weight memories                         0.86%     1.38%
=======  ===========================================================  ========  ========

The base variant gave 16.84 mV on VSS against route-3's 16.82 mV, so the
rebuilt grid and the analysis agree with the sign-off run. Variant D moved
the worst VSS point from the weight memory to the cells in the south-west
corner (13.9, 23.2 um), at 9.7 mV.

Pictures: ``grid-1_vss_before.png`` and ``grid-1_vss_after.png`` (base and
D), ``grid-1_vdd_before.png`` and ``grid-1_vdd_after.png``, drawn by
``scripts/drop_map.py``, full red at 14 mV (2%), north up, grey where no
cell pin lies. The memories show as grey blocks, with their whole current
at one point.

Fix
===

Variant D went into the grid stage, which now also draws the top mesh, so
that placement, routing and sign-off see the same grid. Its M7 straps take
32% of M7, which routing used for 2,300 um of wire in route-2.
