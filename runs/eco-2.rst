=====
eco-2
=====

The trial change ``eco/trial`` through the mended ECO stage (commit 9918145),
on a copy of run release-7's build, as in run eco-1: ``make eco ECO=trial``
with four threads, then ``make eco-signoff ECO=trial`` with six jobs. The
edit is eco-1's, 18 edited nets on cluster 10.

In eco-1 the router treated the held wiring as special nets, against which
it does not check corner-to-corner spacing, and sign-off's routing and DRC
checks found eight such markers on M2 and M3. The stage now copies every
metal box of the held wiring as an obstruction too, and then checks the
window of the spliced database with the router's rule engine against the
base. Round 1 added no marker, so no keepout round was needed::

  markers in the window, base: 51
  markers in the window, changed: 51
  markers added by the edit: 0

The router's own count in the scratch block was one end-of-line keepout on
``_035239_``, against obstruction boxes, which the check of the real wiring
does not show. The same check on eco-1's database reports its eight
corner-spacing markers, so it fails on that fault. Sign-off ended with::

  SIGNOFF PASS mannar_rvd: 31 passed; not applicable: lock, antenna, levels

==========================  ==========================  ==========================
figure                      eco-1                       eco-2
==========================  ==========================  ==========================
routing, DRC                8 corner-spacing markers    pass, pass
cells added/removed         0 / 0                       0 / 0
cells resized/moved         0 / 0                       0 / 0
nets rerouted (edited)      18 (18)                     18 (18)
ECO wiring                  392 um                      395 um, longest 68.6 um
setup SS / TT / FF          +11.6 / +172.3 / +236.3 ps  +11.6 / +172.3 / +236.3 ps
hold SS / TT / FF           +35.8 / +19.8 / +11.9 ps    +35.8 / +19.8 / +11.9 ps
stage's timing of the nets  not run                     setup +4,241 ps at SS, hold
                                                        +19.3 ps at FF
lock                        patched bench changed       not applicable, no lock
                                                        beside the copy
record                      failed (release 1.1's)      passed (release 1.2's)
==========================  ==========================  ==========================

The stage's own timing of the edited nets found the spare flop's scan link
(``scan_chain_7_spare_10_flop_0`` to ``spare_10_flop_1/SI``) the closest at
FF, +19.3 ps. The route stage took 133 s, most of it making the 399,230
obstruction boxes. The RTL check passed against the changed RTL, as in
eco-1. The picture ``eco-2.png`` shows the edited nets in red.
