=========
release-6
=========

The first clean build with spare cells: ``make views bus-table`` on a fresh
clone of commit abe2de6 with an empty ``build/``, 8 threads. It decided two
fixes to the spare cells and one to the closing ECO, and was not signed off.

The flow ran through without a stop. Its own final report gave setup +11.6
ps at SS and hold +35.8 / +11.9 ps at SS / FF, no overflow at global routing
and no router violation, and ``make spare-cells`` passed (67 of 67 clusters
full, 1.63% of the standard-cell area, every logic cell within 26.8 um).

``make signoff SIGNOFF_ARGS=--record`` stopped in the netlist checks::

  ERROR structure    0 of 1 items passed
        error run: yosys exited with 1: .../layout/final.v:343118: ERROR: Cannot add
        cell `\spare_00_tie_0' because a signal with the same name was already created

The spares' tie cells and the nets they drove had the same names, which
Verilog does not allow. The flow's own extraction had warned of the same
clash (STA-1652 on ``spare_07_tie_0`` and others). From commit c832048 the
tie nets are named ``spare_<cluster>_low_<n>``.

To see the rest of sign-off without waiting for a new build, the tie nets of
a copy of release-6's final database were renamed by a script and the whole
run was made on that copy (not a release run, and with no lock to compare).
It found two more misses::

  FAIL  grid         6 of 7 items passed
        fail pins: 3484 supply pins are on no net of their kind (global_connect
        ties cells that were added late): spare_00_nand2_0/VDD, ...
  ERROR ir           0 of 1 items passed
  FAIL  clocks       15 of 16 items passed
        fail port_skew/func/SS/core_clk: 0.051405 ns (at most 0.05),
        u_output.frame_open_q$_SDFFE_PN0P_/CLK at 0.4636, mean 0.4122;
        17 of 248 port registers over

``global_connect`` leaves out ``dont_touch`` cells, so the 1,742 spare gates,
buffers and tie cells had no supply; only the 134 spare flops were joined.
From commit 1fa2b30 the placement stage joins the supplies before it marks
the spares ``dont_touch``.

The port skew miss is on one clock leaf behind the output unit's clock gate,
which feeds ``u_output.frame_open_q`` and the 16 bits of
``u_output.frame_count_q``, 51.4 ps after the port registers' mean. The same
registers were the latest in release-5 too, at 34.0 ps. The placement
changed around the spares, and a gated tree that runs late against the
free-running tree is only reported by the balancing step. From commit
b0dfced the closing ECO times the routed layout at SS, finds each port
register of ``core_clk`` more than 30 ps after the mean, and swaps its leaf
buffer to SLVT (same footprint, no routing change). On release-6's routed
database this took the latest from 40.8 to 30.2 ps after the mean in the
flow's own timing, and left hold at FF at +11.9 ps.

The RTL check failed too::

  FAIL  rtl          4 of 6 items passed
        fail registers: 209 of 13348 registers' next states differ from the RTL:
        dispatch_between, dispatch_bs_marker_error, dispatch_bs_valid, ...
        fail macros: 32 of 2420 macro inputs differ from the RTL: ...

It left 61 RTL registers without a partner (``clip``, ``frame_slices``,
``accept_enable`` and others that stay constant in its random runs), and the
dispatch registers that read them then differed. Equivalence, which compares
the same final netlist with the synthesized one, passed, and the synthesized
netlist is release 1.1's byte for byte. The RTL check alone was then run on
further copies of the database:

===========================================  ==================
copy of release-6's database                 rtl check
===========================================  ==================
spares as built (run twice)                  FAIL, 209 and 32
every spare removed                          PASS, 7 of 7
spare flops alone removed                    PASS, 7 of 7
spare gates and tie cells removed            FAIL, 209 and 32
cluster 10's two flops on apb_clk removed    FAIL, 209 and 32
every spare input tied high                  FAIL, 209 and 32
===========================================  ==================

So any spare flop with its D tied defeats the check's pairing of registers,
while the design is unchanged. The spare flops stay, since the plan needs
them, and the check is listed in ``signoff/pending`` as a fault of the
command, with ``make synth-match`` standing in: the synthesized netlist must
be release 1.1's, whose RTL check passed, and equivalence then carries the
match to the final netlist.

The record check failed as review finding S4 foresaw (cell area 11,519 um2
against release 1.1's 11,120, wire length 500,030 against 487,170 um), since
that run did not record. Every other check passed on the renamed copy, among
them equivalence, LVS, DRC, gate simulation, the bench, coverage, mutants,
power, the parasitics, every slack in both modes at SS, TT and FF,
electrical, crossings and the constraints.
