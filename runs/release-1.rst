=========
release-1
=========

The first clean rebuild for sign-off: ``make gds bus-table`` on a fresh clone
of commit 344a885 with an empty ``build/``. It was stopped in global routing
and decided the global routing settings of release-2.

Synthesis, floorplan, grid, placement and scan stitching reproduced
route-4's reports exactly (placement: setup +5.6 ps, hold +56.2 / +21.9 ps),
so the flow repeats from committed files. The clock stage split 31 clock
nets with 47 buffers, the leaf beyond lane 2's weight memory among them, and
the last hold round placed 2,685 buffers (setup +5.4 ps, hold +18.7 ps at FF
after the tree).

The first global route had no overflow, but it needed 48 of its 50 extra
iterations (route-4: 32), with M7 at 524,000 tracks against route-4's 608,000
under the narrower, denser M7 straps. After repair (106 slew buffers and 405
hold buffers) the incremental update did not end: after 80 minutes it was
still in maze routing::

  #1  grt::FastRouteCore::mazeRouteMSMD(...)
  #2  grt::FastRouteCore::run()
  #3  grt::GlobalRouter::findRouting(...)
  #4  grt::GlobalRouter::updateDirtyRoutes(bool)
  #5  grt::GlobalRouter::endIncremental(bool)

The run was stopped. M2 and M3 are now held back by 0.5 and 0.3 (from 0.6
and 0.4), the values that had routed route-2's trial without overflow, and
the incremental update may leave overflow to the detailed router, whose
check judges it (commit d5a8e83). Nothing after global routing was run, so
this run has no sign-off figures.
