=========================================================
resume-1: release 2.2's layout with the fault_resume test
=========================================================

Run: in the checkout at commit 02eaf4b (release 2.2's RTL and flow inputs,
with the case ``fault_resume``, its run in the second bench and the fault
``fill_leaves_run``), on a new machine, from an empty ``build/``: ``make gds
views bus-table`` (8 threads), then ``signoff run signoff/mannar_rvd.toml -j
8``, with the lock beside the checkout. No own check was run on this build;
release-12's stand.

The final DEF has the same SHA-256 as release-12's (``aa8dabfa...``), and
the bus table equals the committed one, so the layout picture is
release-12's (``runs/release-12.png``). Sign-off ended with::

  PASS  faults       2 of 2 items passed, 72 s
  PASS  record       17 of 17 items passed, 0 s
  figures: ... synth_cells=68004 ... cell_area_um2=11590 wire_length_um=5.0157e+05 power_mw=88.505
  period_ns=0.909 setup_slack_ns=0.010092 hold_slack_ns=0.00312
  SIGNOFF PASS mannar_rvd: 31 passed; not applicable: frozen, antenna, levels

The faults check's two items::

  stale_bus_table: caught by rebuilt:doc/bus_table.rst: differs from build/flow/reports/bus_table.rst
  fill_leaves_run: the command exited with 2 and printed 'FAULT RESUME FAIL'

``make fault-resume`` in the clean copy printed ``FAULT RESUME PASS: the
malformed run on fault_resume ended with BENCH PASS`` and, with
``tests/faults/run_ended.patch`` planted, ``FAULT RESUME FAIL: BENCH FAIL
malformed: stopped after 20 errors``, its first miss at slice 5 of 16
(slice 4 counted from 0) beat 1, all zeros.

The coverage and mutants groups ran the second bench's 13 runs: coverage 3
of 3 (100.0% lines, 99.7% branches by the design's own bench alone),
mutants 2 of 2, with the one survivor listed in the README (the
transform's row-lane load). Power is an estimate, as it rests on the
memories' typical-only views.
