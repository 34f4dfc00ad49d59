===========================================
place-1: first placement of the full design
===========================================

Run: ``make place`` on the RTL of commit 7499a8e (four lanes, full size),
with the flow of commit 59c18b9. Corners SS and FF loaded together, 5% OCV,
30 ps setup and 8 ps hold uncertainty, ideal clocks, scan flops in.

Synthesis gave 69,080 standard cells and 9,209 um2 of cell area, with
12,071 flops, beside the twenty macros (13,599 um2). At 56% the core is
255.26 x 159.57 um. After placement and repair:

========================  ============  ============
figure                    global place  place-1
========================  ============  ============
setup WNS at SS (ps)      -255.6        -66.2
setup TNS at SS (ps)      -30,432.8     -6,084.7
hold WNS at SS (ps)       +17.2         +20.4
hold WNS at FF (ps)       -17.4         +4.9
utilization               60.0%         60.4%
cells                     77,655        79,284
SLVT share                0.0%          3.4%
========================  ============  ============

Every failing endpoint is inside a parse lane's decoder loop::

  Startpoint: g_lane[1].u_lane.u_decode.bit_pointer[0]
  Endpoint:   g_lane[1].u_lane.u_decode.slot_valid[1]
  ...  31 cells, 24 of them SLVT at the end of the path
  -66.2   slack (VIOLATED)

The loop runs from the bit pointer through the 36-bit extract, the
leading-one marks and the prepared sums, and then on through the word-crossing
decision into the window's slot-valid flags. Repair had run out of moves
(RSZ-0062). The RTL is being changed to take the word freeing and the
slice-end decision out of the loop.

Two flow faults were found. The flow read the functional SDC, whose case
analysis holds ``scan_en`` at 0, so the scan-enable net (12,073 pins) was
never buffered and shift paths got no hold repair. Global placement also
diverged and went back to a snapshot (GPL-0998). Neither was checked further
in this run.

.. image:: place-1.png
