====================
Trial metal-only ECO
====================

This change tries the metal-only ECO stage once on a copy of release 2.1's
routed database, so that the metal-fix flow is ready for the chip's tapeout.
It is not released, and ``rtl/`` and ``tb/`` stay as released. It makes two
changes to the APB registers that release 2.1 lacks.

=========  ======  ===================  ========================================
register   bit     released             with the change
=========  ======  ===================  ========================================
ID         31:0    0x52D50101           0x52D50102
EVENTS     3       reads 0              SLVERR, set when an access ends with
                                        ``PSLVERR``, cleared by writing 1 and by
                                        an APB reset
=========  ======  ===================  ========================================

``SLVERR`` lets software that ignores bus errors see afterwards that an access
was refused or cut off by a core reset. It is set in the cycle after the
access that ends with ``PSLVERR``, and a set in the cycle of a clear wins.
It has no bit in ``IRQ_ENABLE``, so it never raises ``irq``, and
``EVENTS_SET`` ignores bit 3, as it does every bit other than 0, 1, 2 and 8.
The ID 0x52D50102 belongs to this trial alone.

``rtl.patch`` changes ``rtl/rvd_apb.sv``, and ``tb.patch`` changes the
testbench. The patched bench expects the new ID in every run that reads it,
and compares bit 3 wherever it reads ``EVENTS`` whole. Its access run checks
that refused accesses set ``SLVERR``, that writing the other ``EVENTS`` bits
leaves it set, that it never raises ``irq`` with every ``IRQ_ENABLE`` bit
set, that writing 1 to bit 3 clears it, that ``EVENTS_SET`` bit 3 sets
nothing, that one refused read or write sets it again, and that an APB reset
clears it. The APB and core reset runs check it across their resets.

A set in the cycle of a clear cannot be made at the ports, since ``PSLVERR``
ends an access at least two edges before a later write can clear, so a
mutant where the clear wins survives the bench. Sign-off's equivalence check
covers that case.

The netlist edit
================

``edit.tcl`` uses five spare gates and one spare flip-flop. The flip-flop is
spare_10_flop_0, because cluster 10 is the only cluster whose flip-flops are
on ``apb_clk``, and the edit checks that its clock pin comes from that port.
Each gate is asked for with ``eco_spare`` by kind and by the pins that it taps
or drives, so another placement can give other gates. In release 2.1's
final database the stage takes four of them from cluster 10 beside the
flip-flop. The AND for ID bit 1 comes from cluster 3, below the read data
logic, because cluster 10 keeps its second OA21.

=================  ======  ====================================  =======================
spare              kind    function                              output net
=================  ======  ====================================  =======================
spare_10_flop_0    flop    holds ``SLVERR``                      its scan output (QN)
spare_10_mux_0     AO22    clear, or ``SLVERR`` low              ``eco_slverr_keep_n``
spare_10_ao21_1    AO21    that and no ``PSLVERR``, or reset     ``eco_slverr_next_n``
spare_10_inv_0     INV     next state of ``SLVERR``              ``eco_slverr_next``
spare_10_oa21_1    OA21    read bit 3 low                        ``eco_read_bit3_zero``
spare_03_oa21_1    OA21    read bit 1 low                        ``eco_read_bit1_zero``
=================  ======  ====================================  =======================

Both B inputs of spare_10_mux_0 are on ``SLVERR`` inverted, so the AO22
works as an AO21 and cluster 10 keeps its second AO21. Input A1 of
spare_03_oa21_1 stays on its tie net, so that gate is the AND of A2 and B.
An OA21's A2 and B share a tie net in every cluster, so only one tie net of
cluster 3 changes.

Repair and the scan chains name the nets they make anew in each build, so
the edit names no existing net. It takes each one from a pin that synthesis
named with ``pin_net``, a command of the stage, which stops when the instance
or the net is missing. Given a source, it also stops unless the net comes
from that source through buffers and hold cells alone.

==============================  ================================================
pin                             signal
==============================  ================================================
spare_10_flop_0/CLK             ``apb_clk``, checked back to the port
spare_10_flop_0/QN              ``SLVERR``, inverted (the net also feeds the
                                scan input of spare_10_flop_1)
_080514_/A1                     ``apb_pwdata[3]`` after its input buffer,
                                checked back to the port
_080588_/Y                      a write of ``EVENTS`` in the access cycle (the
                                clear of the other ``EVENTS`` bits uses it)
apb_pslverr$_SDFFE_PN0P_/QN     ``apb_pslverr``, inverted
_080289_/Y                      the APB domain's synchronized reset, active
                                high, before the buffers that repair added
_080328_/Y                      the address is not ``EVENTS``
_080327_/Y                      the address is not ``ID``
_080427_/B2                     bit 3 of the read value is 0 (``CLIP`` and
                                ``FRAME_SLICES``), checked to come from
                                _080426_/Y
_080437_/A2                     the ``IRQ_ENABLE``, ``EVENTS`` and
                                ``FRAME_SLICES`` part of bit 1's zero term,
                                checked to come from _080436_/Y
_080443_/C                      the ``EVENTS`` and ``CTRL`` part of bit 0's
                                zero term, checked to come from _080442_/Y
_080443_/B                      checked to come from _080327_/Y
==============================  ================================================

These pins move:

=====================  ===============================  ==========================
pin                    from                             to
=====================  ===============================  ==========================
spare_10_flop_0/D      its cluster's tie net            ``eco_slverr_next``
_080427_/B2            _080426_/Y                       ``eco_read_bit3_zero``
_080437_/A2            _080436_/Y                       ``eco_read_bit1_zero``
_080443_/B             _080327_/Y                       the net of _080443_/C
=====================  ===============================  ==========================

The edit changes 20 nets: the 5 new ones, the 10 existing signal nets on the
pins above (the clock excepted), and 5 tie nets, four of cluster 10 and one
of cluster 3. The stage routes each of them again in full. Two of them are
long, because they join the APB decode, beside cluster 10, to the read data
flip-flops and the APB ports 27 to 34 um to the east. These are
``apb_pslverr`` inverted, whose flip-flop sits in the east, and the reset at
_080289_/Y, which has 19 pins after the edit. The reset is taken there rather
than on its inverted copy ``apb_reset_n``, which reaches 70 loads through the
buffers that repair added.

Why it equals the RTL patch
===========================

Synthesis builds bits 0, 1 and 3 of ``apb_prdata`` from a zero term, which is
0 when that bit of the read value is 1. In the cycle of a register read the
flip-flop takes the inverse of that term, and each term is used nowhere else.

- Bit 0's term is the AND of _080440_ and _080443_, whose factors are
  ``CLIP[0]`` low or another address, the address not being ``ID`` (B), and
  _080442_'s term (C). With B on C's net the ``ID`` address no longer clears
  the term. At that address every other factor is 1, so ID bit 0 reads 0,
  and at every other address B was 1 before, so the bit is unchanged.
- Bit 1's term gets an AND with "the address is not ``ID``", so ID bit 1
  reads 1. No other register decodes to that address.
- Bit 3's term gets an AND with ``(not EVENTS) | ~SLVERR``, so bit 3 reads
  ``SLVERR`` when the address is ``EVENTS``.
- The flip-flop's D is ``~((((pwdata[3] & write_events) | ~SLVERR) &
  ~pslverr) | reset)``, which is ``reset ? 0 : (SLVERR & ~clear) | pslverr``,
  the patched RTL's next state. ``write_events`` is the net that clears the
  other ``EVENTS`` bits, so the clear is the RTL's ``access & apb_pwrite &
  is_events & apb_pwdata[3]``.

Sign-off proves this by equivalence against the resynthesized patched RTL,
register by register, with ``scan_en`` held at 0. The spare flip-flop has no
reset pin, and the reset enters through spare_10_ao21_0 as it does through
the synthesized logic of the other APB registers.

Running it
==========

Build the design to its final database with spares (``build/flow``), then run
the stage and its sign-off as Metal-only ECOs describes::

  make eco ECO=trial
  make eco-signoff ECO=trial
