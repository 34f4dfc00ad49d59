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

``edit.tcl`` describes the edit.

Running it
==========

Build release 1.2's final database with spares (``build/flow``), then run the
stage and its sign-off as *Metal-only ECOs* describes::

  make eco ECO=events_set
  make eco-signoff ECO=events_set
