================================================
bank-1: clock gates on the transform's banks
================================================

After gating-1 met the power goal (88.7 mW at TT), sign-off's per-instance
power was read again for the next saving. Flops draw 15.4 mW and clock
buffers 9.7 mW, spread evenly over the units at about 1.0 to 1.5 uW a flop.
The largest block of rarely loaded registers is the transform's transpose
bank (``u_idct.u_bank``): 2,432 flops, 2.4 mW, each loaded once in 32 write
cycles through an enable. The memories' remaining 22.3 mW of clock power
is nearly all coefficient writes and weight reads, one of each per code,
which the function needs.

The trial gave each group of four rows of one column (76 flops, 32 groups)
its own ``rvd_clock_gate``, enabled by that group's write decode with the
test enable on ``scan_en``, and dropped the flops' enables. The locked bench
passed (16 cycles a block, latency 28) and so did the four-state
simulation. Synthesis gave 63,224 cells against gating-1's 67,976, since
the 2,432 enable multiplexers went. At most about 2.3 mW was to be gained.

The run (``make grt`` with 6 threads, beside the release build, in a
separate work tree) stopped in timing-driven global placement, in the
resizer's buffering step after its fanout repair::

  [CRITICAL RSZ-2008] buffering pin fanout2635/Y: wire step options empty
  place: FAILED after 189 s

The same flow settings place release 2.1 and every earlier release, and a
way round the crash would change how the whole design is placed. The 32
new gated trees would also clock the bank one gate deeper than the rest of
the transform, whose column paths have the least setup margin after the
bit-pointer loops, and the tree stage has no step that feeds such a gate
from above its leaves. Release 2.1 therefore does not take this saving. The
change was not committed.
