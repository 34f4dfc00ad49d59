=====================================================
place-2: placement after the lane decoder restructure
=====================================================

Run: ``make place`` on the RTL of commit 2fb9783, with the M9 straps of
commit 1a59a68 and the flow's own SDC, which leaves ``scan_en`` and
``test_mode`` free so that the scan-enable net is buffered and shift paths get
hold repair. Corners SS and FF together, 5% OCV, ideal clocks, scan flops in.

The decoder loop of place-1 was the only failure. The lane now counts held
words from the registered pointer instead of slot-valid flags, and prepares
the next pointer, block end, slice end and fault for each prefix position, so
the loop is the extract, the prefix marks and one AND-OR. Synthesis gave
68,969 cells before scan, 918 fewer a lane.

========================  ============  ============  ============
figure                    place-1       place-2       chains
========================  ============  ============  ============
setup WNS at SS (ps)      -66.2         -4.8          -12.5
setup TNS at SS (ps)      -6,084.7      -12.7         -107.2
hold WNS at SS (ps)       +20.4         +30.6         +30.6
hold WNS at FF (ps)       +4.9          +4.7          +7.8
utilization               60.4%         60.2%         60.2%
cells                     79,284        76,747        76,754
SLVT share                3.4%          0.1%          0.1%
========================  ============  ============  ============

The column "chains" is the same database after the eight scan chains were
stitched by placement (seven of 1,702 flops on ``core_clk`` and one of 151 on
``apb_clk``). Six endpoints still miss by less than 5 ps, spread over the
dequantizer's weight multiply and the decoder loop::

  g_lane[1].u_lane.u_dequant.weighted_signed[26]   -4.76 (VIOLATED)
  g_lane[2].u_lane.u_decode.bit_pointer[0]         -2.91 (VIOLATED)
  g_lane[3].u_lane.u_decode.block[3]               -2.41 (VIOLATED)

This is within the 50 ps that the placement stage allows, so the flow goes on
to the clock tree, whose repair runs with propagated clocks.

.. image:: place-2.png
