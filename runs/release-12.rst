=====================================
release-12: the release build of 2.2
=====================================

Run: in the checkout of run release-11, ``make gds views bus-table`` at
commit f7e5002, which redid the flow from global routing, then ``signoff
run signoff/mannar_rvd.toml -j 8 --record`` and every own check. The global
route stage now moves a routed hold cell that ends out of the spare
clusters' reach to its driver::

  routed hold: 12054 endpoints under 25.0 ps, 1674 off a shared leaf with room for a cell
  routed hold: inserted 1674 cells
  routed hold: hold_routed_154015404 35.3 um from a spare cluster, moved to its driver place9993
  routed hold: 1 cells moved to their drivers, the farthest now 26.2 um from a spare cluster

Detailed routing ended with no violation. Sign-off ended with::

  SIGNOFF PASS mannar_rvd: 30 passed; not applicable: frozen, antenna, levels, record
  figures: ... synth_cells=68004 ... cell_area_um2=11590 wire_length_um=5.0157e+05 power_mw=88.505
  period_ns=0.909 setup_slack_ns=0.010092 hold_slack_ns=0.00312

``--record`` wrote the figures to ``runs/signoff.csv`` (commit 429983a).
Every own check passed::

  RESET PORTS PASS
  RESET PORTS BAD PASS: the check failed on 'FAIL no path from' with RESET_PORTS_BAD=arcs
  RESET PORTS BAD PASS: the check failed on 'below zero' with RESET_PORTS_BAD=bound
  FOUR-STATE PASS: no control output unknown after 4 edges of its reset
  SCAN SHIFT PASS: 8 chains
  VT MIX PASS: SLVT 4.0% of 80459 logic cells, limit 28.0%
  hold_classes: 4046 cells inserted for hold, within 8000
  SPARE CELLS PASS: 67 of 67 clusters full, 1474 spare cells and 402 tie cells, 1.62% of standard-cell area, reach 26.4 um
  LEF PINS PASS: the outline and 241 pins in 419 shapes of build/flow/views/mannar_rvd.lef match scripts/release13_pins.csv
  28 memory clock pins, worst slew 23.6 ps against 60.0 ps at TT
  PASS  macro_derate: constraints/common.sdc derates the macros' late arcs by 1.44, against the kit's 1.439

The floorplan and scan check passed 7 of 7, and the bad copies of the LEF
and memory clock checks failed as they must.

A clean clone of commit f7e5002 with an empty ``build/`` ran the whole flow
from synthesis beside this run. Its final DEF has the same SHA-256 as
release-12's (``aa8dabfa...``) and its bus table equals the committed one.
Its sign-off, with the lock beside the clone and the recorded figures
compared, ended::

  SIGNOFF PASS mannar_rvd: 31 passed; not applicable: frozen, antenna, levels

The release run on the clone's build, after pulling the documents up to
commit 6124698 (no flow input changed), ended the same way with
``--release``.

=============================  ===========  ===========  ===========
figure                         gating-1     release-11   release-12
=============================  ===========  ===========  ===========
setup func SS                  +13.2 ps     +11.3 ps     +10.1 ps
hold func SS                   +23.0 ps     +26.3 ps     +28.0 ps
hold func FF                   +5.2 ps      +3.0 ps      +3.1 ps
setup shift SS                 +386.7 ps    +416.0 ps    +412.7 ps
power at TT (estimate)         88.66 mW     88.50 mW     88.50 mW
IR drop VDD / VSS (estimate)   1.08/1.29%   0.82/1.08%   0.82/1.07%
worst data slew at SS          298.2 ps     271.7 ps     265.2 ps
cells inserted for hold        3,765        4,046        4,046
spare reach                    25.8 um      35.3 um      26.4 um
=============================  ===========  ===========  ===========

The worst setup path at SS is ``s_axis_tdata[58]`` to
``u_dispatch.head_marker``, an input port path within its 450 ps budget,
and the worst hold path at FF is ``dispatch_desc_retired[11]`` to
``u_dispatch.desc_room[3]``. ``make reset-ports`` gives, at SS, +107.0 ps to
``m_axis_tvalid``, +108.9 ps to ``s_axis_tready`` and +4,702.8 ps to
``apb_pready``, each on the pin's release, and +128.0, +125.5 and
+4,727.6 ps on its assertion.

.. image:: release-12.png
   :width: 480
