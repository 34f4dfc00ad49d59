====================================================
route-1: first routed layout and first sign-off run
====================================================

Run: the flow from placement to GDS on the RTL of commit 2fb9783 (the first
decoder restructure), then ``signoff run`` with every layout, deck and
timing group but the netlist comparisons, since the RTL had moved on by then
(``--only size,structure,crossings,placement,macros,grid,routing,antenna,
power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,
exceptions``).

The flow's own figures after each stage, setup at SS, hold at SS and FF:

==============  ==========  ==========  ===========  ==========
stage           WNS (ps)    TNS (ps)    hold SS/FF   util.
==============  ==========  ==========  ===========  ==========
clock tree      -1.0        -1.5        +5.7/+1.3    61.8%
global route    -32.3       -283.5      +11.9/+0.2   62.0%
routed          -27.6       -247.7      -2.5/-12.3   87.6% (fill)
==============  ==========  ==========  ===========  ==========

The router finished with no violation. Sign-off passed placement, macros,
grid, routing, antennas, structure, crossings (both modes), LVS and DRC (on
89 of the die's 442 windows) on this first layout. It failed these::

  setup/func/SS: -0.027555 ns, g_lane[1].u_lane.u_decode.bit_pointer[0] to
    g_lane[1].u_lane.u_decode.fault; 25 of 26285 endpoints miss
  hold/func/FF: -0.012302 ns, g_lane[2].u_mosaic.fill_buffer to
    g_lane[2].u_mosaic.g_buffer[0].u_ram.u_macro/we_in; 50 endpoints miss
  slew/func/SS: 40 pins over; worst clone21707/A 0.3592 ns (at most 0.32)
  slew/func/TT (clocks): 149.81 ps (at most 60),
    g_lane[2].u_mosaic.read_address_q[0]/CLK; 113 of 12069 pins over
  output_setup/shift/SS: -0.27233 ns, apb_rst_n to apb_pready
  removal/shift/SS: -0.088367 ns, core_rst_n to u_core_reset.u_stage1/SETN
  drop/VDD: 5.9184 % (at most 2)
  drop/VSS: 7.8659 % (at most 2)

Causes and fixes, each in a later commit or run:

* Setup: the decoder loop again, now with parasitics. The RTL of commit
  0607f9a prepares three windows so the extract is a 64:1 shift, which gave
  +10.2 ps after the clock tree and +4.3 ps at global route on the next run.
* Shift mode: the reset pins were timed at half a period, which left no room
  for the reset to close ``apb_pready``, and the synchronizer flops' removal
  was checked although ``test_mode`` bypasses them. Commit e059cb0 moves the
  tester's reset edge to a fifth of a period and drops that removal check.
* Clock pin slew: the gated branch of each mosaic unit drives its flops from
  the clock gate without a tree of its own.
* IR drop: the drop grows steadily from 4 mV at the north edge to 55 mV at the
  south edge, so the top mesh carries too little. Every ASAP7 layer is about
  0.4 ohm a square here, and the M8 and M9 straps covered only 10 to 13% of
  the area.
* Hold at FF into the slice buffers' write enables and data slew at a few
  cloned drivers: the routed database had no repair after detailed routing.

.. image:: route-1.png
