=========
release-8
=========

The release build of release 1.3: ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=8`` on a fresh clone of commit 9918145 with an empty
``build/``, 8 threads for the flow and 4 for the ECO stage, with no commit to
the flow's inputs while it ran. An earlier start at commit c2e7d73 was
stopped in detailed routing, because runs on release-7's build (events-0)
called for changes to the ECO stage.

Release 1.2
===========

The flow took 52 minutes to the bus table (synthesis to routing: placement
231 s, global routing 412 s, detailed routing 1,371 s). Sign-off of release
1.2 with ``--record`` ended with::

  SIGNOFF OPEN mannar_rvd (not signed off): 28 passed; open: rtl; not applicable: lock, frozen, antenna, levels, record

The RTL check failed as on release-7 (209 of 13,348 registers' next states
and 32 of 2,420 memory inputs reported as different) and is on the pending
list. No lock stood beside the clone, so the lock check had nothing to
compare. The recorded figures equal release-7's, and ``runs/signoff.csv``
came out the same to the byte. ``make own-checks`` passed: four-state, scan
shift through 8 chains, Vt mix 0.3% SLVT, the floorplan and scan check 7 of
7, 4,052 hold cells, ``SPARE CELLS PASS`` (67 of 67 full, 1.63%, 26.8 um),
``SYNTH MATCH PASS`` and the macro derate check.

The release run, ``signoff run signoff/mannar_rvd.toml --release -j 6`` on
the same build at the release commit, with the lock beside the clone, gave::

  SIGNOFF FAIL mannar_rvd (not signed off): 30 passed; failed: rtl; not applicable: frozen, antenna, levels

since a release run counts the pending row as a miss. The lock check
passed.

Release 1.3 (events-1)
======================

The change's part of the same ``make signoff``. The edit picked the same
twelve spares as run events-0's third attempt and made 41 edited nets. Round
1 added two markers on ``apb_pwdata[0]``'s net (an end-of-line keepout and a
minimum width on router patches at a via to ``_079979_/A1``), and round 2,
with keepouts there, added none::

  markers in the window, base: 52
  markers in the window, changed: 52
  markers added by the edit: 0

The stage's comparison of the final DEF with the base: 79,466 nets
identical, 29 changed and 12 new, which are the 41 edited nets, and every
cell, pin and supply wire identical. The ECO wiring is 839 um, the longest
net ``net10757`` (``apb_pwdata[0]`` after its buffer, 8 pins) at 77 um. The
stage's timing of the edited nets: setup +4,027.9 ps at SS, hold +29.3 ps at
FF (``clip_apb[8]`` through ``apb_pwdata[8]``'s net), in both modes. The
stage took 22 minutes with its views.

``make eco-signoff ECO=events_set`` ended with::

  SIGNOFF PASS mannar_rvd: 31 passed; not applicable: lock, antenna, levels

The copy has no lock beside it. Its pending list is the change's, which is
empty, and the RTL check passed 7 of 7 with all 134 spare flops tied.
``make eco-own-checks`` passed: four-state on the changed RTL, scan shift
through 8 chains of the changed netlist, Vt mix 0.3%, the floorplan and
scan check 7 of 7, 4,052 hold cells, ``SPARE CELLS PASS: 67 of 67 clusters
full, ... 12 used, 1.62% of standard-cell area left, reach 26.8 um``, and
the RTL stand-in (134 spare flops removed, 72 chain nets joined, sign-off's
RTL check 7 of 7).

The release run, ``signoff run signoff/mannar_rvd_eco.toml --release -j 8``
in the copy, gave::

  SIGNOFF PASS mannar_rvd: 31 passed; not applicable: lock, antenna, levels

==============================  ===========================  ===========================
figure                          release 1.2 (release-8)      release 1.3 (events-1)
==============================  ===========================  ===========================
cells added/removed/resized     (base)                       0 / 0 / 0
cells moved                     (base)                       0
nets routed again               (base)                       41 of 41 edited
setup func SS / TT / FF         +11.6 / +170.5 / +236.0 ps   +11.6 / +170.5 / +236.0 ps
hold func SS / TT / FF          +35.8 / +19.8 / +11.9 ps     +35.8 / +19.8 / +11.9 ps
setup shift SS / TT / FF        +495.4 / +646.6 / +731.8 ps  +495.7 / +646.8 / +731.9 ps
power at TT (estimate)          108.740 mW                   108.741 mW
IR drop VDD / VSS               0.81% / 1.27%                0.81% / 1.27%
worst data slew at SS           288.1 ps                     288.1 ps
clock pin slew at TT            51.3 ps                      51.3 ps
port register skew at SS        41.5 ps                      41.5 ps
==============================  ===========================  ===========================

The picture ``events-1.png`` shows the edited nets in red over the layout
around the APB registers, and ``release-8.png`` the routed block.
