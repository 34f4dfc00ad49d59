========================================
gating-1: first full pass of release 2.1
========================================

Run: ``make cts``, ``make gds views bus-table`` and ``make signoff
SIGNOFF_JOBS=8`` in the checkout at commits 594cad6 and 3b78492, then
``make own-checks``. It is the first pass with every memory clock pin on a
gate of its own (commit 06450a0), the tree stage feeding each gate from one
level above its nearest leaf, speed-3's split of far clock tiles, each lane's
second weight rank held halfway to its memory, and the flow's fanout cap.

The first try stopped in the closing ECO's hold list::

  [WARNING STA-0473] no valid objects specified for -to.
  [ERROR STA-0511] find_timing_paths command failed.

An output port now ends one of the hold paths that it lists, and
``get_pins`` finds no port, so the list takes ports by ``get_ports``
(commit 3b78492). The ECO stage then ran from the routed database. Sign-off
ended with::

  SIGNOFF FAIL mannar_rvd (not signed off): 28 passed; failed: rebuilt, faults, record;
  not applicable: frozen, antenna, levels
        fail power_mw: 88.664, recorded as 118.3 (within 2.37)

The three failures are the committed bus table (still speed-1's) and the
recorded figures (release 2.0's), both written again after this run. Every
other check passed, the power goal of at most 90 mW among them, and ``make
own-checks`` passed, ``make macro-clocks`` and ``make macro-clocks-bad``
among them.

Memory clock gates
==================

The tree stage took the 28 gates off their units' nets and fed each from
the net above its nearest leaf, 3.8 to 43.7 um from the leaf driver::

  g_lane[0].u_lane.u_dequant.u_ram.u_macro/clk gated by
    g_lane[0].u_lane.u_dequant.u_ram.u_gate.u_icg on clknet_2_3_0_g_lane[0].u_lane.clk_decode,
    5.0 um from the leaf driver

``make macro-clocks`` read the memory clock pins on the final database.
Slew is 23.6 ps at worst at TT (release-9's buffers: 20.9 ps), against 60 ps.
The gate's own delay, from its clock pin to the memory pin, is 40 to 42 ps
at SS where release-9's buffer took 46 to 49 ps, so each memory is clocked
about 7 ps earlier relative to the net that feeds it. ``make
macro-clocks-bad`` swapped one gate to ``ICGx1`` and the check failed with
150.2 ps at TT.

Sign-off timed all 28 gate enables at every corner in both modes. The worst
setup is +55.1 ps at SS (the coefficient read gate, from ``send_word``
through the written map) and the worst hold +88.1 ps at FF (the coefficient
write gate, from ``coef_valid``).

Data slew of speed-3
====================

In run speed-3 the repair at placement hung 105 loads on one ``BUFx10``
(``place9868``). Repair judged it on estimates, which put the far pin at
236 ps (speed-3's global-routing database read again with the placement
wire model, 21.6 fF of wire), under the target. Extraction read 17.6 fF of
wire but 327.9 ps at FF, where the 105 input pins alone present 71 to
93 fF against 58 to 78 fF at SS. The flow did not read it under its target
after routing: the closing ECO listed the net among 38 pins over 304 ps
after its swaps, the same figure as sign-off, but its only remedy is a
flavour swap and the driver was already SLVT. The cause is the fanout, so
the flow's SDC now caps it at 64 loads (``set_max_fanout``), which repair at
placement met with buffers (219 fanout violations found). In this run the
closing ECO found no pin over 304 ps, and sign-off's worst data slew was
298.2 ps at SS and 238.3 ps at FF.

Figures
=======

==================================  ===========================  ===========================
figure                              release-9 (2.0)              gating-1
==================================  ===========================  ===========================
setup func SS / TT / FF             +6.5 / +129.7 / +193.3 ps    +13.2 / +145.8 / +205.7 ps
hold func SS / TT / FF              +25.3 / +16.8 / +9.5 ps      +23.0 / +15.4 / +5.2 ps
setup shift SS / TT / FF            +425.1 / +573.7 / +653.0 ps  +386.7 / +546.5 / +620.8 ps
power at TT (estimate)              118.3 mW                     88.7 mW
IR drop VDD / VSS (estimate)        0.93% / 1.45%                1.08% / 1.29%
worst data slew at SS               288.5 ps                     298.2 ps
clock pin slew at TT                29.6 ps                      30.8 ps
memory clock pin slew at TT         20.9 ps                      23.6 ps
port register skew at SS            28.0 ps (bar 45.45 ps)       32.5 ps (bar 45.45 ps)
placed cells                        79,724                       80,134
SLVT share                          2.8%                         4.1%
hold cells                          3,671                        3,765
weight hop, station 1 to 2          99 / 120 / 151 um            63 / 80 / 108 um
weight hop, station 2 to memories   8 / 27 / 78 um               67 / 79 / 93 um
==================================  ===========================  ===========================

The worst setup path at SS is lane 2's bit pointer loop
(``desc_retired[0]`` to ``bit_pointer[6]``) and the worst hold path at FF
the dispatch skid's count from ``s_axis_tvalid``. The stage times were
placement 376 s, global routing 464 s and detailed routing 1,372 s.

.. image:: gating-1.png
