========================================================
route-3: wide top mesh and closing ECO, partial sign-off
========================================================

Run: the mesh, ECO and final stages of commit 7d1162d on a copy of route-2's
routed database (``6_route.odb``), then the GDS, the bump feed points
regenerated from the new grid, and ``signoff run`` on that layout with
``--only ir,power,grid,routing,electrical,slack,clocks,drc,lvs,macros,
placement``. The netlist, bench and logic checks were not run again, since
the stages changed no connection and only one cell's threshold flavour.

Route-2's IR drop grew steadily from 4 mV at the north edge to 55 mV at the
south edge, so the current was crossing the die in a mesh too thin for it.
Every ASAP7 layer is about 0.4 ohm a square here, and the M8 and M9 straps
covered only 10 to 13% of the area. The kit's rules cap M8 and M9 at 2.0 um
and ask 1.0 um between wide wires. The mesh stage now puts six 1.8 um straps
of a rail under each of its pads, three alternating straps in each gap
between pad columns (the odd one to VSS, whose bumps are farther from the
south edge), and 57 alternating M8 straps at a 2.8 um pitch. The feed points
went from 135 to 270 a rail. The ECO stage swapped one driver, ``place11260``
(BUFx5), to its SLVT twin of the same footprint.

==============================  ================  ================
figure                          route-2           route-3
==============================  ================  ================
IR drop VDD                     5.84% (40.9 mV)   1.46% (10.2 mV)
IR drop VSS                     7.78% (54.5 mV)   2.40% (16.8 mV)
pins over their slew limit      1                 0
setup slack at SS               +18.4 ps          +18.4 ps
hold slack at FF                +2.3 ps           +2.7 ps
clock pin slew at TT            118.2 ps          118.5 ps
==============================  ================  ================

Sign-off passed placement, grid, macros, electrical, slack, LVS, power,
routing and DRC (no marker beyond the 17 rules that stock blocks break, on
89 of 442 windows) on this layout. It failed::

  fail drop/VSS: 2.4024 % (at most 2), 16.8 mV at
       g_lane[1].u_lane.u_dequant.u_ram.u_macro (96.793, 4.896)
  fail slew/func/TT: 118.48 ps (at most 60),
       g_lane[2].u_mosaic.read_address_q[2]/CLK; 74 of 12901 pins over

The VSS drop now peaks at the weight memories on the south edge, whose
current runs through the macro grid's M5 and M6 straps. With M8, M9 and their
vias set to almost no resistance, the same solve still read 11.0 mV (1.57%),
so the top mesh has done what it can, and the next step is a stronger macro
grid over those memories. The clock slew is unchanged and open.
