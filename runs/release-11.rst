==========================================================
release-11: the repaired RTL laid out again from synthesis
==========================================================

Run: ``make gds views bus-table`` in the checkout from an empty ``build/``,
then ``signoff run signoff/mannar_rvd.toml -j 8 --record`` and the project's
own checks one after another. The flow's inputs are those of commit c30e187,
which holds the two RTL repairs. Design.json's bench list grew by two runs
afterwards (commit 6a5010d), and synthesis with it gave a byte-identical
netlist (checked in a separate build), so the stages stayed valid.

The three repairs
=================

Release 2.1 let a reset pulse with no rising clock edge in it reopen the
handshake ports one edge before the logic reset acted. The synchronizer's
second stage (``rst_async_n``) rises on the edge at which the retimed reset
first falls, and the ports were ANDed with ``rst_async_n`` alone, so on the
next edge an input word and an output beat completed on flops that the same
edge reset. The bench now pulses both resets between two edges (run
``short_resets``). On release 2.1's RTL it fails::

  BENCH FAIL short_resets: 6359.137 ns: STATUS read after a short APB reset completed in its first access cycle, with no wait state
  BENCH FAIL short_resets: 14298.375 ns: small slice 2 of 6 was taken, header first, but never came out; slice 3 came in its place
  BENCH FAIL short_resets: 14683.305 ns: output beat 0x00e6010800e50108 with no header taken since the core reset: a beat of a slice that the reset dropped

Each port is now ANDed with the retimed reset as well (commit c30e187).

Release 2.1 lost the first-of-frame flag, or gave it to a later slice, when
a slice's output began before the lane had skipped its spare words. The
flag reached the mosaic unit with the decoder's slice end, which for a slice
with spare words comes at its last word, while the unit counts the slice
ready at its block 31. Run ``spare_frames`` fails on release 2.1's RTL::

  BENCH FAIL spare_frames: 5362.175 ns: held with spare words slice 1 of 8 beat 1: got tuser 0 tlast 0 0x0124000001240000, expected tuser 1 tlast 0 0x0124000001240000
  BENCH FAIL spare_frames: 33739.615 ns: small with spare words slice 17 of 24 beat 1: got tuser 1 ..., expected tuser 0 ...
  BENCH FAIL spare_frames: 10368.137 ns: 0 FRAME_DONE interrupts, 2 frames completed

The lane now passes each slice's flag on with the slice's first beat into
an eight-entry queue in the mosaic unit. Sign-off's bench check on release
2.1's RTL with the new bench::

  FAIL  bench        14 of 16 items passed, 35 s

The reset pins' bound to the handshake outputs was timed by nothing, since
the path runs through the synchronizer's asynchronous set arc. ``make
reset-ports`` times it with those arcs enabled (commit d08e090).

Results
=======

The flow took 66 minutes to the views and bus table on an idle machine
(global routing 623 s, detailed routing 1,586 s). Sign-off ended with::

  SIGNOFF PASS mannar_rvd: 30 passed; not applicable: frozen, antenna, levels, record
  figures: ... synth_cells=68004 ... cell_area_um2=11590 ... power_mw=88.504 period_ns=0.909
  setup_slack_ns=0.011257 hold_slack_ns=0.00298

The own checks passed but one::

  SPARE CELLS FAIL: 67 of 67 clusters full, 1474 spare cells and 402 tie cells, 1.62% of standard-cell area, reach 35.3 um
  78583 logic cells, 67 full clusters; greatest distance 35.3 um, hold_routed_154015404 (HB4xp67_ASAP7_75t_R) at (22.1, 121.4), nearest full cluster 61

The cell is a hold buffer that the global route stage inserted at lane 0's
slice buffer pin ``wd_in[22]`` (11.4, 117.6). Legalization put it beside the
macro, where no other logic lies. Every other logic cell is within 27 um of
a full cluster, and 491 of the 1,674 routed hold cells sit at memory pins
within reach. The stage now moves a routed hold cell that ends more than
28 um from a cluster to its driver and legalizes it again (commit f7e5002).
On this run's global route database that moves the one cell, beside
``place9993`` at (43.0, 121.6), and leaves the farthest routed hold cell
26.2 um from a cluster. Run release-12 repeats the flow from global routing
with it.

=============================  ===========  ===========
figure                         gating-1     release-11
=============================  ===========  ===========
setup func SS                  +13.2 ps     +11.3 ps
hold func FF                   +5.2 ps      +3.0 ps
power at TT (estimate)         88.66 mW     88.50 mW
cells from synthesis           67,956       68,004
standard-cell area             11,567 um2   11,590 um2
cells inserted for hold        3,765        4,046
SLVT share                     4.1%         4.0%
spare reach                    25.8 um      35.3 um
=============================  ===========  ===========

``make reset-ports`` on this database: ``RESET PORTS PASS``, worst at SS
+110.5 ps (``s_axis_tready``), +106.6 ps (``m_axis_tvalid``) and
+4,702.8 ps (``apb_pready``), and ``make reset-ports-bad`` saw the check fail
with the arcs left disabled and with the bounds halved. Four-state, scan
shift through 8 chains, Vt mix (4.0% of 80,459), floorplan and scan (7 of
7), 4,046 hold cells within 8,000, LEF pins and its bad copy, memory clock
pins and their bad copy, and the macro derate passed.

.. image:: release-11.png
   :width: 480
