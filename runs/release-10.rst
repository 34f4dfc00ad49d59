==========
release-10
==========

The release build of release 2.1: ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=8`` on a fresh clone of commit 4dad11a with an empty
``build/`` and the lock beside the clone, with no commit to the flow's
inputs while it ran. The RTL is commit 06450a0's, frozen after run
gating-1, and the flow's inputs are gating-1's, so the build repeats that
run. CI ran beside it on the same machine for its first 32 minutes.

The flow took about 2.4 hours to the views and bus table, slowed by CI
beside it: global routing 1,181 s and detailed routing 3,692 s, against
gating-1's 464 s and 1,372 s. The flow's final report gave the same slack
as gating-1 (setup +13.2 ps at SS).

Sign-off ended with::

  SIGNOFF PASS mannar_rvd: 30 passed; not applicable: frozen, antenna, levels, record

``--record`` wrote the figures to ``runs/signoff.csv`` (commit ec5b455), each
equal to gating-1's. The release run and ``make own-checks`` had not ended
before the release landed, so they are not recorded here.

Power by memory kind
====================

Sign-off's per-instance power table (``power/instances.tsv``) at TT in the
sustained workload, grouped by cell, against release 2.0's (run record
power-0, from release-9). Every memory figure rests on the kit's
typical-only memory views, which charge 1.345 pJ on every clock edge
whatever the enables do, so the saving is an estimate. The memory rows
leave out the specification's IR powers (28.2 mW in both), which sign-off
adds and gating cannot reach.

============================  ========  =================  =================
group                         count     release 2.0 (mW)   release 2.1 (mW)
============================  ========  =================  =================
slice buffers                 8         15.26              3.30
bit buffers                   4         18.78              1.76
coefficient buffers           4         12.33              11.73
weight memories               4         9.67               9.52
memory clock gates            28        none               0.17
unit clock gates              15        0.03               0.02
clock buffers and inverters   1,025     9.9                9.70
flops                         13,146    15.4               15.39
other logic                   162,873   8.8                8.92
============================  ========  =================  =================

The rows below the memories group cells by kind (clock buffers by their
instance names), which may differ from power-0's grouping by a few tenths of a
milliwatt. Each memory's leakage is in its row (1.03 mW for the slice buffers, 0.52 mW
for each other kind). The measured duty of each memory clock pin in the
workload is in the README (``make mem-clock-bench``: bit buffer pins 5.17%,
coefficient writes 75.66% and reads 18.92%, weight memories 75.86%, slice
buffers 9.46%).

.. image:: release-10.png
