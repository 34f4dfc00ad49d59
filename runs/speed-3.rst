==========================================================
speed-3: weight ranks held and far clock leaves split
==========================================================

Run: ``make gds views bus-table`` and ``signoff run`` in a separate work
tree beside the release build, on release 2.0's flow with the two changes
below, which were not committed in release 2.0. Both are in the flow from
release 2.1 on (the split in the clock tree stage, the held ranks in the
floorplan). It is speed-2's floorplan, which holds each lane's second weight rank halfway to
its memory, with one change to the clock tree stage: a clock net whose
nearest tile of registers lies beyond the leaf reach (24 um) gets a buffer
for every tile, where the stage used to leave the nearest tile on the old
driver however far it was. The stage split 50 nets (39 in speed-1), among
them the dispatch leaf of speed-2::

  Split clknet_4_2__leaf_u_dispatch.gclk (110 um, 107 um from the driver) into 1 tiles

Sign-off ended with::

  SIGNOFF FAIL mannar_rvd (not signed off): 27 passed; failed: electrical, rebuilt, faults, record;
  not applicable: frozen, antenna, levels

        fail slew/func/FF: 9 pins over; worst place9867/A 0.3279 ns (at most 0.32),
             _109167_/A1 0.3264 ns (at most 0.32)

The clock pin slew came back to 30.5 ps at TT, and the weight hop stayed
split (station 1 to the lanes' ranks 60 to 91 um, ranks to memories 64 to
110 um). Setup at SS was +10.6 ps and hold at FF +5.8 ps. The new miss is
data slew at FF on nine pins of one net: ``net9867``, which the repair
buffer ``place9868`` (``BUFx10``, already SLVT) drives to 105 loads around
(216, 96) um, 7.9 ps over the limit at FF. The flow's closing ECO read the
same 327.9 ps (its report lists the net among 38 pins over 304 ps after its
swaps), but its only remedy is a flavour swap and the driver was SLVT
already, and the flow does not stop on its final electrical report. Run
gating-1 gives the cause and the fix. ``rebuilt``, ``faults`` and ``record``
failed on the committed bus table and figures, which are release-9's.

The weight hop therefore stays open in release 2.0. The tree change and the
held ranks need one more pass with that net split at placement, which this
session had no time for after the release build.

.. image:: speed-3.png
