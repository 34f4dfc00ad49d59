========
events-0
========

The change ``eco/events_set`` taken through the ECO stage on a copy of run
release-7's build (release 1.2's database), three times, to try the mended
stage and the edit before the release build. Four threads for the stage,
six jobs for sign-off.

First attempt
=============

The edit took twelve spare gates and made 39 edited nets. Every edited net
routed in the scratch block with the held wiring copied as obstructions,
and the router's only remaining violation there was an end-of-line keepout
on ``_035239_`` at (146.17, 5.76) um, where run eco-1 had broken the
corner-spacing rule. The stage's rule check of the window then read the
spliced database against the base::

  markers in the window, base: 38
  markers in the window, changed: 40
  markers added by the edit: 2
  added: Lef58EolKeepOut on M2 at (105.7270, 16.5240) - (105.7270, 16.5420): net:_014039_ net:net10757
  added: Min Width on M2 at (105.7190, 16.5420) - (105.7330, 16.5600): net:net10757

Both sit on three patches that the router put on the M2 enclosure of the
via to ``_079979_/A1``, a load of ``apb_pwdata[0]`` that the edit did not
touch but whose net it routes again in full. The router in the scratch
block saw neither, because the neighbour's via is an obstruction there.
The check stopped the stage. The same check on eco-1's database found the
eight corner-spacing markers that sign-off had found, so it also fails on
the fault that it was written for.

Fix: the stage now routes in up to three rounds. A marker that a round
adds becomes a keepout of 25 nm around it in the next round.

Second attempt
==============

Round 1 gave the same two markers, and round 2 routed with the two
keepouts and added none. The router reported three violations against the
keepouts in the scratch block, which are not metal. Timing of the edited
nets, each mode and corner alone: setup +4,027 ps at SS (APB paths), hold
+29.0 ps at FF (``clip_apb[8]`` through ``apb_pwdata[8]``'s net).
``make eco-signoff`` ended with::

  SIGNOFF PASS mannar_rvd: 31 passed; not applicable: lock, antenna, levels

The RTL check passed on this copy with all 134 spare flops in place, and
``frozen``, the goal (39 nets rerouted of 39 edited), routing and DRC
passed. ``make eco-own-checks`` then stopped at the spare-cell check::

  SPARE CELLS FAIL: 65 of 67 clusters full, ... 12 used, 1.62% of standard-cell area left, reach 30.3 um

The edit had taken both AO21 of cluster 9 and both OA21 of cluster 11, so
neither cluster was full, and ``input10747`` at (141.5, 1.2) um was 30.3 um
from the nearest full one, over the 30 um target.

Fix: ``eco_spare`` takes a gate whose cluster keeps another free gate of
its kind first. Since the RTL check passed on the copy, the change got its
own empty pending list.

Third attempt
=============

The picks moved the second AO21 to cluster 3 and the ID's OA21 to cluster
25. 41 edited nets, 839 um of new wiring (longest ``net10757``, 77 um).
Round 1 gave the same two markers and round 2 none. Hold at FF +29.3 ps,
setup at SS +4,028 ps on the edited nets. Sign-off::

  SIGNOFF PASS mannar_rvd: 31 passed; not applicable: lock, antenna, levels

with setup SS/TT/FF +11.6/+170.5/+236.0 ps and hold +35.8/+19.8/+11.9 ps,
release-7's figures, and 41 nets rerouted of 41. ``make eco-own-checks``:
four-state, scan shift through 8 chains, Vt mix 0.3% SLVT, the floorplan and
scan check, 4,052 hold cells, and ``SPARE CELLS PASS: 67 of 67 clusters
full, ... 12 used, 1.62% of standard-cell area left, reach 26.8 um``. The
RTL stand-in removed all 134 spare flops, joined 72 chain nets, and
sign-off's RTL check passed 7 of 7 on that copy too.

The copy's views against the base's: the LEF and both SDC files are the
same, and the GDS, netlist, SPEF and Liberty views differ.
