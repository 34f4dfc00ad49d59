=======================
Interrupt test register
=======================

This change is release 1.3. It adds a register through which software raises
each interrupt source on demand, to test ``irq`` and its handler without real
traffic or real errors. It is made in metal alone on release 1.2's routed
database, so ``rtl/`` and ``tb/`` stay release 1.2's, and the released design
is the database that the ECO stage makes from release 1.2's with this change.

==========  =======  ==========  ======================  ===================================
register    address  bit         release 1.2             with the change
==========  =======  ==========  ======================  ===================================
ID          0x000    31:0        0x52D50100              0x52D50101, the metal revision
EVENTS_SET  0x01C    0, 1, 2, 8  unmapped, every access  write-only, writing 1 sets that
                                 ends with ``PSLVERR``   ``EVENTS`` bit and writing 0 leaves it
EVENTS_SET  0x01C    others      unmapped                ignored, and a read returns 0
                                                         without ``PSLVERR``
==========  =======  ==========  ======================  ===================================

The write is ORed into ``EVENTS`` after the mask that drops the core's events
during a core reset and in the first cycles after an APB reset, so it sets its
bits at any time. ``EVENTS_SET`` is not guarded and works while ``ENABLE`` is
1. A core event and a write that set one bit in the same cycle set it once.
``EVENTS`` is still cleared by writing 1 to it and by an APB reset, and
``irq`` still follows ``EVENTS`` and ``IRQ_ENABLE`` one cycle later. The
change needs no flop.

``rtl.patch`` changes ``rtl/rvd_apb.sv`` alone. It sets ``ID_VALUE`` to
0x52D50101, decodes word 7 of the register space as ``is_events_set`` and
adds it to the mapped addresses, and ORs ``event_write`` into the next value
of ``events`` beside the masked ``event_set``. ``event_write`` is bits 8 and
2:0 of ``apb_pwdata`` in the access cycle of an ``EVENTS_SET`` write. A read
of 0x01C takes the default read value, 0.

``tb.patch`` changes the testbench alone. The bench expects the new ID in
every run that reads it, and checks each bit set through ``EVENTS_SET`` with
its interrupt enabled and disabled and then cleared through ``EVENTS``, a
write of 0, a read of 0x01C, a write while ``ENABLE`` is 1, a write in the
first access after an APB reset ends and one during a core reset, and a core
event meeting a write on the same bit. The access run's list of unmapped
words takes 0x02C in place of 0x01C, since a write of 1 there now sets
``EVENTS.MARKER``.

The netlist edit
================

``edit.tcl`` uses twelve spare gates and no spare flop. It asks the stage for
each gate by kind and by the pins that the gate taps or drives, and the stage
picks the free gate of that kind nearest to their centre, from clusters 3, 9,
11 and 25 beside the APB decode and the ``EVENTS`` flops, taking a second gate
of a kind from another cluster so that each of them keeps one. Each existing
net is taken from a pin that synthesis named, with ``pin_net``, which stops
when the instance or net is missing or, for a net given with its source, when
anything but buffers and hold cells lies between them.

=============================  ================================================
pin                            signal
=============================  ================================================
_079690_/Y                     the address is outside 0x010 to 0x01F, or not
                               word aligned
_067776_/Y                     ``apb_paddr[3]``, inverted
_079691_/B                     ``apb_paddr[2]`` after its input buffer
_079820_/Y                     an access in the idle state
_079655_/Y                     the APB domain's synchronized reset, active
                               high, before the buffers that repair added
_067773_/Y                     ``apb_pwrite``, inverted
apb_pslverr$_SDFFE_PN0P_/QN    ``apb_pslverr``, inverted
apb_pslverr$_SDFFE_PN0P_/D     its next state, from _118462_
EVENTS flops' D                each bit's next state, from its AOI21
_079969_, _079965_, _079960_,  ``apb_pwdata`` bits 0, 1, 2 and 8 after their
_118429_ pin A1                input buffers
_079817_/Y, _079714_/Y         bit 0 of the read value is 0, and the address
                               is not ``ID`` (or no read), as in the trial
=============================  ================================================

=================================  ============  ==============================
new net                            gate          function
=================================  ============  ==============================
``eco_events_set_upper``           NOR2          address in 0x018 to 0x01F
``eco_events_set_lower_n``         NAND2         not (``apb_paddr[2]`` and an
                                                 access)
``eco_events_set_lower``           NOR2          that, and out of reset
``eco_events_set_access_n``        NAND2         not an access to
                                                 ``EVENTS_SET`` out of reset
``eco_pslverr``                    INV           ``apb_pslverr``
``eco_pslverr_next``               OA21          the released next state, or
                                                 ``apb_pslverr`` held during
                                                 such an access
``eco_events_set_write``           NOR2          a write to ``EVENTS_SET`` out
                                                 of reset
``eco_events_next_0``, ``_1``      AO21          each bit's next state ORed
                                                 with the write and its data
                                                 bit
``eco_events_next_2``, ``_8``      AO22 (mux)    the same, with both B inputs
                                                 on the next state
``eco_read_bit0_zero``             OA21          AND of the two read terms of
                                                 bit 0, A2 on its tie net
=================================  ============  ==============================

Each ``EVENTS`` flop's D moves to its new net, the ``apb_pslverr`` flop's D
to ``eco_pslverr_next``, and ``_079818_`` pin B to ``eco_read_bit0_zero``.

Why it equals the RTL patch
===========================

- Each ``EVENTS`` flop holds the bit, and its released D is ``next &
  ~reset``. ORing ``write & pwdata[bit]``, where the write term holds
  ``~reset``, gives ``reset ? 0 : next | event_write``, the patched RTL's
  next state. The term enters after the AOI21 that applies the event mask,
  so a write sets its bit whatever the mask.
- In the released design an access to 0x01C is refused, so the
  ``apb_pslverr`` flop's D is 1 in that cycle. In the patched RTL the
  address is mapped, not a handshake, and the idle branch leaves
  ``apb_pslverr`` as it is. The OA21 gives ``D & (~access_set | pslverr)``,
  which is the hold in that cycle and the released D otherwise. The
  ready, read data and state flops already take the same values for a
  refused access and for an accepted one whose read value is 0.
- ID bit 0 reads 1 as in the trial: the AND of the two read terms is 0
  exactly when either read value is 1, and no other register decodes to
  the ID address.

Sign-off proves this by equivalence against the resynthesized patched RTL,
register by register, with ``scan_en`` held at 0.

Running it
==========

Build release 1.2's final database with spares (``build/flow``), then run the
stage and its sign-off as *Metal-only ECOs* describes::

  make eco ECO=events_set
  make eco-signoff ECO=events_set
