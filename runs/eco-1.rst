=====
eco-1
=====

The one trial of the metal-only ECO stage, on a copy of release 1.2's build
(run release-7). It is not released. The change is ``eco/trial``: the ID
register's version field goes from 0x52D50100 to 0x52D50101, and a new
``EVENTS`` bit 3 (``SLVERR``) records an access that ended with
``PSLVERR``, cleared by writing 1 or by an APB reset. Its RTL patch changes
``rtl/rvd_apb.sv``, and its bench patch expects the new ID and checks
``SLVERR`` in the ``access`` run.

``make eco ECO=trial ECO_BASE=<release-7's build>`` took 15.5 minutes on 4
threads: synthesis of the changed RTL 97 s, the edit 7 s, routing the edited
nets 103 s, the splice 3 s, the final stage 140 s, and the GDS, views and bus
table the rest.

Edit and routing
================

The edit uses cluster 10, beside the APB decode, whose two flops are on
``apb_clk``: one flop for ``SLVERR``, two ``AO21`` and an inverter for its
next state, and two ``OA21`` that put it on read bit 3 and the new version
bit on read bit 0 of ``EVENTS`` and ``ID``. Two pins of existing gates moved
to the new read terms. That edited 18 nets: 5 new ones, 9 existing signal
nets that gained or lost a pin, and 4 of the cluster's tie nets.

The scratch block kept the 11,222 nets and 19,514 cells within 15 um of the
edited pins (window 87.9 to 163.3 um by 0 to 43.3 um), dropped the rest, and
routed the 18 nets with no violation left. They came to 392 um of wire and
399 vias, the longest ``_001754_`` (``apb_pslverr`` inverted, 68.8 um),
``_035239_`` (the ID decode, 67.4 um), and the two new read terms (57.5 and
52.2 um), since the APB read-out gates sit about 40 um from the decode that
the cluster serves.

The stage's own comparison of the final DEF with the base::

  base nets            79495
  ECO nets             79500
  identical            79482
  changed              13
  new                  5
  edited (listed)      18
  as routed (scratch)  18
  vias added           0
  cells, pins, supply  identical
  compare: PASS

.. image:: eco-1.png
   :width: 480

The picture shows the edited nets in red over the layout around cluster 10.

Sign-off
========

``make eco-signoff ECO=trial`` ran ``signoff/mannar_rvd_eco.toml`` in the
copy, against the changed RTL and its synthesis, with the copy's patched
bench, and with the locked files linked beside the copy so that the lock
check had something to compare. It ended with::

  SIGNOFF FAIL mannar_rvd (not signed off): 28 passed; failed: lock, routing, drc, record; not applicable: antenna, levels

The frozen check passed 7 of 7 against release-7's routed database: no
cell added, removed, resized or moved, and base layers, placement, ports,
clock tree, pins, pin order and outline unchanged. The goal on the nets
routed again passed at 18, at most 18. Equivalence with the changed RTL's
synthesis passed, the RTL check passed 7 of 7 against the changed RTL
(13,141 of 13,182 registers proved, the rest on random runs), and gate
simulation of the patched bench on the changed netlist passed, as did
coverage (100% of lines, 99.7% of branches) and mutants (30 of 30 and 19 of
20).

The routing and DRC checks failed on the edited wiring::

  FAIL  routing      5 of 7 items passed
        fail rules/Corner_Spacing/M2: 2 ...: _035239_ and net8132 at 146.178 5.769 um,
        eco_read_bit3_zero and g_lane[2].u_lane.u_decode.word_data[46] at 147.125 8.739 um
        fail rules/Corner_Spacing/M3: 6 ...: _003992_ and eco_read_bit0_zero at 142.227 9.019 um,
        _010637_ and _035200_ at 112.239 10.685 um, ...
  FAIL  drc          3 of 5 items passed
        fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
        fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

Each of the eight markers lies between an edited net and a net that the
scratch block held as special wiring. The detailed router reported no
violation there, so it does not apply the corner spacing rule against
special wires. The method keeps every other wire exactly, as it must, but
its routes need that rule checked against the held wires. Rerouting the
marked spots in a second scratch pass with the neighbours held as ordinary
fixed wiring, or checking the edited nets' corners against the held shapes
before the splice, are the next steps; neither was tried.

The lock check failed on ``tb/mannar_rvd_tb.sv``, the bench that the trial
patches, as it must for a change that is not released: the patched bench
differs from the locked one. The record check failed because the copy was made
before release-7's figures were committed, so it compared the changed design
with release 1.1's (cell area 11,519 against 11,120 um2); against
release-7's recorded figures the trial's lie within 0.1%.

The first attempt at this sign-off failed the ``rebuilt`` check: the copy's
``doc/bus_table.rst`` was release-6's, copied before release-7's table was
committed, and the ECO's own bus table differed from release-7's by up to
2 ps of slack on five buses. The copy's table was then written from its own
build, and from commit b11e341 ``make eco`` does that itself.

Timing
======

Sign-off's figures of the trial against those of the build it started from.

==================  ================  ================
figure              release-7         eco-1
==================  ================  ================
setup SS            +11.6 ps          +11.6 ps
setup TT            +170.5 ps         +172.3 ps
setup FF            +236.0 ps         +236.3 ps
hold SS             +35.8 ps          +35.8 ps
hold TT             +19.8 ps          +19.8 ps
hold FF             +11.9 ps          +11.9 ps
power at TT         108.74 mW         108.74 mW
==================  ================  ================

The worst setup and hold paths are those of release-7 at SS and FF. Setup
at TT moved by 1.8 ps, on an input path into the dispatch's skid buffer.
Before routing, the flow's estimate gave the new flop's input +9.8 ns of
setup and +44.5 ps of hold at FF. The worst hold at FF (+11.9 ps) is a scan
link between the two spare flops of cluster 66, in both runs.
