=========
release-7
=========

The release build of release 1.2: ``make views bus-table`` on a fresh clone
of commit 1fa2b30 with an empty ``build/``, 8 threads. It is release-6's
flow with the spares' tie nets renamed and their supplies joined before
``dont_touch``. While the build was in detailed routing, the clone was
brought to commit b0dfced, whose only flow change is the closing ECO's swap
of late port registers' clock leaves, so the closing ECO stage ran with it.
At the release commit make found every stage of this build up to date.

Flow
====

Placement, the tree, global and detailed routing gave the same figures as
release-6 at every stage, and the bus table is release-6's to the
picosecond.

==========================  ==========  ==========  ==========  ==========
stage                       setup SS    hold SS     hold FF     cells
==========================  ==========  ==========  ==========  ==========
placement                   -26.5 ps    +18.5 ps    -16.8 ps    73,692
clock tree, before repair   -47.8 ps    -47.5 ps    -58.5 ps    74,741
clock tree, repaired        +10.6 ps    +10.9 ps    +9.9 ps     77,287
global routing              +9.0 ps     +36.4 ps    +11.4 ps    79,171
final (flow's extraction)   +11.6 ps    +35.8 ps    +11.9 ps    79,171
sign-off                    +11.6 ps    +35.8 ps    +11.9 ps    79,171
==========================  ==========  ==========  ==========  ==========

The cell counts include the 1,876 spare cells. Placement lost 36 ps of
setup in legalization on a transform path (``u_idct.column_in_q`` to
``u_idct.u_column.a7_q``), against 5 ps in release-5, which the repair after
the tree recovered. Global routing had no overflow, and detailed routing
ended with no violation (36 minutes on 8 threads). The closing ECO found the
17 port registers behind one leaf of the output unit's gated tree 40.8 ps
after the port registers' mean and swapped that leaf's buffer to SLVT
(30.2 ps after), then swapped 173 cells to RVT for hold as before.

Verdicts
========

The bus table went into ``doc/bus_table.rst`` (042ac0f), and ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` ran at that commit on this build. It
ended with::

  SIGNOFF OPEN mannar_rvd (not signed off): 29 passed; open: rtl; not applicable: frozen, antenna, levels, record

The RTL check failed as on release-6's copies and is on the pending list as
a fault of the command (``runs/release-6.rst``). The project's own checks
then stopped at ``make spare-cells``, which still expected the tie nets'
old names (402 findings). With the check corrected (e1a74a7), ``make
own-checks`` passed: FOUR-STATE PASS, SCAN SHIFT PASS through 8 chains
(13,031 scan flops, the 134 spare flops among them), VT MIX PASS (SLVT 0.3%
of 79,171 cells), the floorplan and scan check 7 of 7, 4,052 cells inserted
for hold within 8,000, SPARE CELLS PASS (67 of 67 clusters full, 1.63% of
the standard-cell area, every logic cell within 26.8 um), SYNTH MATCH PASS
and the macro derate check.

``signoff run signoff/mannar_rvd.toml --release -j 10`` on the same build,
at commit e1a74a7, which carries the recorded figures, gave::

  SIGNOFF FAIL mannar_rvd (not signed off): 30 passed; failed: rtl; not applicable: frozen, antenna, levels

A release run counts the pending row as a miss, so release 1.2 is not
signed off.

Sign-off figures
================

==============================  ==========================================
figure                          release-7
==============================  ==========================================
setup func SS / TT / FF         +11.6 / +170.5 / +236.0 ps
hold func SS / TT / FF          +35.8 / +19.8 / +11.9 ps
setup shift SS / TT / FF        +495.4 / +646.6 / +731.8 ps
worst setup path at SS          lane 1, ``offset_n[3]`` to ``step_offset[3]``
worst hold path at FF           ``spare_66_flop_0`` to ``spare_66_flop_1``
power at TT                     108.74 mW (estimate)
worst data slew at SS           288.1 ps (``_101794_/A2``)
port register skew at SS        41.5 ps (``u_output.frame_open_q``)
clock pin slew at TT            51.3 ps
clock skew, all registers       95.7 ps
IR drop                         0.81% VDD, 1.27% VSS
standard-cell area              11,519 um2, 62.2% utilization
wire length                     500,028 um, 833,355 vias
DRC, LVS                        0, clean
coverage, mutants               100% / 99.7%, 30 of 30 and 19 of 20
==============================  ==========================================
