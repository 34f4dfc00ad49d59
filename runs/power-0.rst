=====================================================
power-0: release 2.0's power by memory kind
=====================================================

Read: sign-off's per-instance power table (``power/instances.tsv``) of run
release-9, the release 2.0 build, at TT in the sustained workload. Nothing
was run again. This sets the base for release 2.1's estimate before any RTL
change. Every figure rests on the kit's typical-only memory views and is an
estimate.

Sign-off reported 118.3 mW. The table sums to 90.1 mW, and the other
28.2 mW are the specification's IR powers of the memories, which sign-off
adds to each memory instance and which gating cannot reach. Each memory
view charges 1.345 pJ on every rising and every falling clock edge, whatever
the enables do, so a clock pin that runs every cycle of the workload's
0.910 ns period costs 2.956 mW. Dividing each kind's internal power by that
gives the measured duty of its clock pins.

==================  =====  ===============  =============  ==========  ================================
memory              count  internal (mW)    leakage (mW)   total (mW)  duty per instance (pin cycles)
==================  =====  ===============  =============  ==========  ================================
slice buffer        8      14.22            1.03           15.26       0.601 (clk)
bit buffer          4      18.25            0.52           18.78       1.544 (wclk + rclk)
coefficient buffer  4      11.79            0.52           12.33       0.997 (wclk + rclk)
weight memory       4      9.12             0.52           9.67        0.772 (clk)
all memories        20     53.38            2.58           56.04
==================  =====  ===============  =============  ==========  ================================

The unit gates' measured duty follows. The decode gate of each lane
clocks the bit buffer's two pins, the coefficient buffer's write pin and
the weight memory, and is open 77.2% of the run. The read-station gate
(coefficient read pin) is open 22.5%, and the mosaic gate 60.1%. The
sustained workload therefore streams for about 77% of the run, the rest
being weight loading, fill and drain.

Gated by access, the plan's duties while streaming (slice buffer 12.5% of
a mosaic's streaming time, bit buffer about 7% a pin, coefficient writes
100% and reads 25%, weight reads 100%) give this estimate for release 2.1:

==================  ==================  ===================  ==========
memory              2.0 internal (mW)   2.1 estimate (mW)    saving
==================  ==================  ===================  ==========
slice buffer        14.22               2.4                  11.8
bit buffer          18.25               1.3                  17.0
coefficient buffer  11.79               11.4                 0.4
weight memory       9.12                9.1                  0.0
all memories        53.38               24.2                 29.2
==================  ==================  ===================  ==========

Release 2.1 is then expected at about 118.3 - 29.2 = 89.1 mW at TT, against
the goal of at most 90 mW in the project's sign-off configuration. The
margin is under 1 mW, so the per-instance table is read again after the
gating for the next saving. The rest of release-9's table is 15.4 mW of
flops, 9.9 mW of clock buffers, 8.8 mW of other logic and 0.03 mW of unit
clock gates.
