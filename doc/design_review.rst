=============
Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and was changed for every finding below. A second
review of the plan found five more cases (C1 to C5). Each row names the bench
run (``+test=NAME`` of the top-level testbench), sign-off check or script that
covers it. The status column says whether that run has passed on the current
design, naming the run. The bench runs passed at commit eae92a6 and again in
the sign-off runs of route-2, release-2, release-3, release-4, release-5
and release-7, which also ran
crossings and timing on the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - R1
     - serious
     - ENABLE cleared with slices still in the lanes, then a weight write
       takes the single-port weight memory from a lane mid-slice.
     - The core reports IDLE. Weight and setup access only while ENABLE
       is 0 and IDLE is 1, else PSLVERR.
     - ``access``: weight write refused with slices in flight and
       ``m_axis_tready`` low, output bit-exact; write and read-back once
       idle.
     - passed
   * - R2
     - serious
     - Frame setup crosses bit by bit while enabled and a frame start
       captures a torn value.
     - Setup writable only while stopped and idle; captured when the core
       sees ENABLE rise.
     - sign-off ``crossings`` (qualified scheme); ``access`` and
       ``apb_reset``: setup writes while enabled refused, every slice uses
       the setup captured at enable.
     - passed: bench, and crossings on the routed layout (release-2)
   * - R3
     - serious
     - Codes that need more words than the slice has make the lane wait
       forever or decode the next slice's words.
     - The dispatch writes the end mark beside the payload; codes past it
       are a fault with zero fill.
     - ``malformed``: empty payload, one word short, spare words, mid-stream
       and as the last slice. ``malformed`` on the case ``fault_resume``
       (second bench, in sign-off's coverage and mutants groups, and
       ``make fault-resume``): a fault that stops a block at position 62,
       then the lane's next slice decoded from its own first word.
     - passed; ``fault_resume`` in sign-off's coverage and mutants groups
       (CI on commit 02eaf4b, run resume-1), and its run seen to fail with
       ``tests/faults/run_ended.patch`` planted (resume-1's faults check)
   * - R4
     - serious
     - A unit gated by its own busy signal cannot wake, and synchronous
       resets under a closed gate never act.
     - Gate enable is busy, or an upstream wake term, or the domain's reset,
       computed on the free-running clock.
     - ``gaps`` with the gate model active, a header in the first cycle
       after a long gap and weight read-back with the lanes asleep; the
       four-state simulation script.
     - passed
   * - R5
     - serious
     - A two-flop synchronous reset synchronizer lets the DMA complete
       transfers after the reset pin falls.
     - Reset synchronizers of two ``DFFASRHQNx1``; port handshakes ANDed
       with their output and with the retimed reset, which holds them
       closed through the first edge at which the logic reset acts.
     - ``core_reset`` and ``apb_reset``: assertion that no handshake
       completes while a reset pin is low; ``short_resets``: pulses with no
       clock edge in them; ``make reset-ports``: each pin timed to its
       handshake outputs.
     - passed: bench and reset-ports on run release-12
   * - R6
     - serious
     - Whole-slice admission stops the stream at a 129-word slice; the
       stated payload limit disagrees with a cycle model.
     - Word-by-word ring writes; the limit derived from a cycle count.
     - ``payloads`` (100, 160, 200 words) and ``workload`` at the limit.
     - passed
   * - R7
     - serious
     - A reset during a weight access hangs PREADY or writes zeros to
       entry 0.
     - PSLVERR on the reset flag; the core takes a new request only after
       seeing it low; holding flops not reset.
     - ``reset_sweep``: each reset swept across a weight write and read.
     - passed
   * - R8
     - minor
     - After a core reset mid-slice the dispatch reads a payload word as a
       header and shifts every later ``tuser``.
     - Words dropped through the next ``tlast`` unless the first is a good
       header.
     - ``core_reset``: slice count and ``tuser`` positions after resets in
       mid input and mid output slice.
     - passed
   * - R9
     - minor
     - Skipping a slice's end padding in a cycle of its own gives 16.008
       cycles a block.
     - The lane moves to the next slice in the cycle of the last code.
     - ``dense`` prints 16.00 cycles a block.
     - passed
   * - R10
     - minor
     - A 10% derate on the typical-only macro views leaves macro paths
       48 to 61 ps optimistic at SS.
     - Late arcs of the macros derated by the kit's TT-to-SS ratio at SS.
     - SS timing report of the worst path into and out of each macro type.
     - sign-off slack passed at SS with the 1.44 derate (run release-2); no report lists each macro type separately
   * - R11
     - minor
     - Hold buffers for about 2,100 macro inputs cannot sit in the macro
       halos.
     - Empty 2 um halo. The reduced-density bands first planned beside each
       pin side were taken out, since the global placer diverged with them
       and the legalizer took them as full blockages. Hold repair places
       the buffers in the channels, and a last round buffers the few
       endpoints that it leaves.
     - FF hold at every macro input; the floorplan check finds no cell in a
       halo.
     - passed: FF hold at every endpoint (+10.1 ps) and routing without violation in release-2, built without bands; the floorplan check runs with make signoff
   * - R12
     - minor
     - Hold repaired only at FF without OCV fails at SS with OCV.
     - Setup and hold repaired and checked at SS and FF with 5% OCV.
     - sign-off ``timing``: hold at SS and FF in func and shift.
     - passed: sign-off setup and hold at SS, TT and FF in func and shift (release-2)
   * - C1
     - serious
     - The reset synchronizer's output falls asynchronously into
       synchronous logic, clock-gate enables and the weight memory's
       address flops, which can corrupt a stored weight.
     - Two more flops after each reset synchronizer drive every logic
       reset, gate enable and memory enable; only the port ANDs use the
       asynchronous output.
     - sign-off ``crossings`` (reset scheme) and ``reset_sweep`` (weights
       kept across core resets).
     - passed: bench, and crossings on the routed layout (release-2)
   * - C2
     - serious
     - A core reset shorter than an ``apb_clk`` period during a weight
       access is never seen by the APB side, which then waits forever.
     - The reset flag is stretched to 32 core cycles, and the APB side ends
       with PSLVERR every handshake access that starts or is outstanding
       while it sees the flag.
     - ``core_reset``: a 4 ns core reset during a weight access;
       ``reset_sweep``.
     - passed
   * - C3
     - serious
     - The lane chosen by the header's slice number disagrees with the
       output's fixed rotation after a reset or with frames whose slice
       count is not a multiple of four.
     - Lane = count of slices accepted since the core reset, malformed ones
       included; the header's number is ignored.
     - ``core_reset`` and ``workload`` (frames of a slice count that is not
       a multiple of four).
     - passed
   * - C4
     - serious
     - ENABLE written again after an APB reset, before IDLE, makes the core
       capture the default setup while old slices are still decoded.
     - The core first drains every accepted slice, then captures the setup,
       rechecks ENABLE four cycles later, and only then accepts a slice.
     - ``apb_reset``.
     - passed
   * - C5
     - minor
     - A weight write ended by a core reset may already have changed the
       memory, though the response said nothing changed.
     - Specified: such an entry holds the old or the new value, possibly
       different between copies, and must be written again.
     - ``reset_sweep``.
     - passed


A third review, given only the requirements and the changed physical plan
(the grid built once with the top mesh and wider M7 and macro straps, supply
pins under the pads, a buffer for each memory clock pin, wide clock nets
split by tiles, and no density bands), found the cases D1 to D8.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - D1
     - serious
     - The supply pins sit under the bump pads, so an instance whose origin
       is off the chip's 50 um bump grid, such as a second instance abutted
       at 257.42 um or a mirrored one, puts pads over straps of both rails.
     - The integration notes state the origin that each instance needs on
       the bump grid, that its x and y pitch must be multiples of 50 um, and
       that the block is not mirrored.
     - Integration notes, placement of two instances; sign-off ``grid`` and
       the abstract's check of one pin under each pad.
     - passed: the abstract of release-2 has one M9 port under each of the 15 pads of each rail, and the notes state the placement
   * - D2
     - serious
     - The block's analysis takes the pads as ideal sources and uses the
       whole 2% itself, leaving nothing for bumps and the chip.
     - The integration notes state the block's own drop on each rail and
       the share that it leaves the chip. The pins are the pad footprints,
       and the drop is measured on the clean rebuild.
     - sign-off ``ir`` on the signed-off run; integration notes.
     - passed: 0.96% VDD and 1.19% VSS (release-2); the notes leave the chip 1.04% and 0.81%
   * - D3
     - serious
     - Buffers added after the tree builder balanced it (memory pins, split
       nets) shift registers by a buffer stage against their neighbours, and
       scan shift paths between gated trees fail hold at FF.
     - Hold repair and the last buffering round run after the insertions, at
       SS and FF, with scan enable free so that shift paths are repaired.
     - sign-off ``slack`` (hold in func and shift at SS, TT and FF);
       ``scripts/clock_report.tcl`` (skew of each tree).
     - passed: hold +16.4, +21.1 and +10.1 ps at SS, TT and FF in both modes (release-2)
   * - D4
     - serious
     - A memory clock pin far from any leaf of its own gated tree hangs a
       long unbuffered wire on the net above the leaves.
     - The clock stage's log gives each memory buffer's distance to the leaf
       driver (at most 33 um in the first run), and the clock report gives
       each tree's worst clock pin slew.
     - ``clock_report`` after the tree; sign-off ``clocks`` slew at TT.
     - passed: worst clock pin slew 44.4 ps at TT (release-2)
   * - D5
     - minor
     - The 0.864 um M7 straps take 32% of M7 and could starve the long
       buses' vertical legs.
     - Global routing overflow, bus slack and the bus table, compared with
       route-2.
     - ``6_grt`` congestion report; the bus table regenerated from the
       routed database and checked by sign-off ``rebuilt``.
     - passed: no overflow, M7 at 1.1% of its tracks, the tightest bus (bitstream) at +41 ps against +37 ps in route-2 (release-2); see release-1 for the run whose global routing stalled
   * - D6
     - minor
     - Without the bands, the hold buffers of some 2,400 memory inputs crowd
       the pin edges.
     - Hold and routing are judged on the routed layout; padding of the
       drivers of memory inputs if they fail.
     - sign-off ``slack`` (FF hold), ``routing``; ``check-floorplan``.
     - passed: FF hold +10.1 ps, routing clean (release-2)
   * - D7
     - minor
     - The clock pins at the south centre lie in the 4 um slot between lane
       1's coefficient buffer and lane 2's bit buffer, so the clock root
       wire runs up the slot unbuffered.
     - Kept: the port's slew is not a clock pin of a register, and the
       insertion delay and skew are measured from the port.
     - sign-off ``clocks`` (slew at every register and memory clock pin,
       port skew).
     - passed: clock pin slew 44.4 ps, port register skew 31.2 ps at SS (release-2)
   * - D8
     - minor
     - The floorplan derivation uses the first synthesis's 13,599 um2 of
       macros, while the LEF outlines give 13,647 um2, so the start
       utilization is 56.1%, not 56%.
     - The specification states both figures.
     - Specification, floorplan.
     - closed

The transform's row pairing rule, on which the one surviving control mutant
rests (both words of a row come from one lane on consecutive cycles), is
asserted at every row load of every run by a second bench. It binds its
checks to the transform and runs in sign-off's coverage group, since the
netlists of the gate-level runs and of the mutant check have no such level.

Release 1.1 review
==================

A fourth review, given only the requirements and the specification as
changed for release 1.1 (scan chains by tree and leaf, balanced gated trees,
hold repair after the tree with derived margins and hold cells, bus stations
held on their hops, the south pins), found H1 to H10.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - H1
     - major
     - Nothing repairs hold after global routing, so an endpoint whose
       clock wires move in detailed routing by more than the 15 ps margin
       fails FF hold at sign-off.
     - The closing ECO times the routed layout with extracted parasitics
       and swaps the LVT cells on the worst hold path of each endpoint under
       12 ps at either corner (30 ps on a path from or to a port) to RVT
       (same footprint, no new routing) where setup has 60 ps.
     - ``eco_list`` log (endpoints and swaps); sign-off ``slack`` (hold at
       SS, TT and FF, both modes).
     - passed: hold +30.6 / +20.6 / +8.2 ps at SS / TT / FF in both modes (release-5); release-3's first sign-off failed FF hold by 0.4 ps on an input port path, which the ECO now covers (``runs/release-3.rst``)
   * - H2
     - major
     - About 2,100 memory inputs need some 55 ps of hold at FF, about two
       hold cells each, and scan links below the margin would add to that,
       so the ceiling of 8,000 hold cells could be missed.
     - Scan links mostly join one leaf and keep 13.6 ps or more at FF, above
       the 10 ps margin. The count is a check of its own.
     - ``scripts/hold_classes.tcl`` after the tree (endpoints by class) and
       on the final database (``make hold-cells``, fails over 8,000).
     - passed: 3,855 cells inserted for hold (release-5), 2,372 endpoints under 10 ps after the tree, 35 of them scan links
   * - H3
     - major
     - A buffer ahead of a clock gate delays the whole gated tree, which
       takes setup from its paths into the free-running tree and hold from
       the paths out of it, and the lag is averaged at one corner.
     - The step is half a buffer's delay and the rounds stop when no tree
       runs early by more than the step. Setup and hold of every path are
       repaired after the balancing and judged at sign-off.
     - ``cts`` log (lag of each tree in each round); sign-off ``slack`` at
       SS and FF.
     - passed: setup +7.9 ps at SS and hold +8.2 ps at FF (release-5), with 15 balancing buffers; the mean insertion rose from 411 to 441 ps at SS
   * - H4
     - major
     - The weight bus's second station sits at the south centre, among the
       macros and the clock pins, and still reaches about 96 um to the
       outer weight memories.
     - The regions are placed only on points clear of every macro and its
       keep-out. The bus table reports the hop; the 96 um follows from one
       merged rank feeding all four memories.
     - ``floorplan`` log (each region); the bus table (weight write hops
       and slack).
     - open: release 2.0 has a rank for each lane, but the placer keeps each beside its memory, so the first rank's hop is 99 to 151 um (speed-1, release-9, +141 ps at SS, an estimate); holding the ranks halfway split it to at most 110 um (speed-2, speed-3); speed-2 broke the clock pin slew and speed-3, which mended that, a data slew at FF, so the release keeps speed-1's floorplan
   * - H5
     - minor
     - Hold cells on free-to-gated bus hops are two to three times slower at
       SS and could break setup on those hops.
     - Hold repair inserts a cell only where setup has room for it.
     - Sign-off ``slack`` (setup at SS); the bus table's worst slack of each
       bus.
     - passed: setup +7.9 ps at SS; the tightest bus is the bitstream at +40 ps (release-5)
   * - H6
     - minor
     - The result bus and the return counters are left to the placer, so
       their far hops stay long.
     - Kept for the result bus (holding its station lengthened the hop).
     - The bus table from the routed database (result rows).
     - open: the result bus's far hop is 109 um (release-2: 95 um) at +343 ps (release-5)
   * - H7
     - minor
     - A lane is found by the mean of its memories' pins, which lies 20 to
       30 um from the bit buffer's and coefficient buffer's own pins.
     - Kept: the region is a target for the placer, and the bus table
       measures the hops that result.
     - The bus table (hops on each side of each station).
     - kept: the hops on each side of every station are in the bus table (release-5)
   * - H8
     - minor
     - The grid takes much of M5 to M7, so bus hops detour.
     - Unchanged grid, judged by routing.
     - ``6_grt`` congestion report (overflow); sign-off ``routing`` and
       ``drc``; the bus table's routed lengths.
     - passed: no overflow at global routing, routing and DRC clean on the sampled windows (release-5)
   * - H9
     - minor
     - The die is not a multiple of the 50 um bump pitch, so a second
       instance on a continuous bump grid sees the pads shifted.
     - The integration notes place each instance on the bump grid (origin
       on a bump, no mirroring), so both see the same pads.
     - Integration notes, placement on the bump grid; sign-off ``ir``.
     - passed: IR drop 0.99% VDD, 1.19% VSS (release-5), with the placement rule in the integration notes
   * - H10
     - note
     - Undriven scan outputs could stack at a corner like the scan inputs.
     - The scan outputs are tied until stitching, so the pin placer sees a
       load on them and places them with the other south pins.
     - ``check-floorplan`` (pins between the south macros); the scan shift
       script through every chain on the final netlist.
     - passed: floorplan and scan check 7 of 7 (every south pin between the south macros), scan shift through all eight chains (release-5)

Release 1.2 review
==================

A review of the release 1.2 job (spare cells and a metal-only ECO stage),
read against the released flow, its checks and the sign-off command's
notes, found S1 to S6. The plan was changed for each of them before the
first run. The statuses name runs release-7 (the release build) and eco-1
(the trial).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - S1
     - serious
     - The kit has no scan flop with a reset pin. A spare
       ``DFFASRHQNx1`` fails the floorplan check's scan flop item, a spare
       ``SDFHx1`` with its clock tied stops chain stitching and is an
       unclocked register, and one left off the chains fails the chains
       item and the scan shift count.
     - Spare flops are ``SDFHx1``, clocked from the root net of their
       cluster's clock so that the tree hangs them on a free-running leaf,
       with SE on ``scan_en``, D tied, and stitched by the chains stage. A
       fix that needs a reset takes it through a spare gate from the
       domain's synchronized reset. ``make spare-cells`` allows exactly
       these connections.
     - ``check-floorplan`` (scan flops, chains), ``scan-shift`` through
       every chain, ``make spare-cells``, and sign-off's constrained check
       on the release build.
     - passed: floorplan and scan check 7 of 7, scan shift through 8 chains
       with the 134 spare flops, ``make spare-cells`` and the constrained
       check (release-7)
   * - S2
     - serious
     - ``dont_touch`` on a spare flop on the clock tree stops the tree
       builder (ODB-0370).
     - ``dont_touch`` on the spare gates, buffers and tie cells only. The
       spare-cell check fails a spare flop that has it.
     - The clock tree stage log of the release build, and
       ``make spare-cells`` on its final database.
     - passed: the tree stage ran with the spare flops free, and
       ``make spare-cells`` found every spare gate, buffer and tie cell
       ``dont_touch`` and no spare flop (release-7)
   * - S3
     - serious
     - A plain detailed route on the routed database also reroutes
       neighbours and clock trunks, with FIXED or ``dont_touch`` or not, so
       the trial could break hold on paths it never touched (FF hold is
       +8.2 ps). The plan also named M1 to M7, where signals route on M2 to
       M7.
     - The ECO stage routes only the edited nets, on M2 to M7, and keeps
       every other net's wiring. The trial's sign-off caps
       ``nets_rerouted`` at the number of edited nets.
     - The trial ECO sign-off: its frozen figures and timing at SS, TT and
       FF.
     - missed in eco-1, passed in eco-2: eco-1's frozen check passed (no
       cell added, removed, resized or moved) with 18 nets routed again of
       18 edited, and timing equalled release-7's, but the routing and DRC
       checks found eight corner-spacing markers between edited nets and
       held ones. With the held wiring also copied as obstructions and the
       stage's rule check against the base, eco-2 passed routing and DRC
       with the same frozen figures and timing
   * - S4
     - serious
     - A clean ``make signoff`` without ``--record`` compares with release
       1.1's recorded figures, whose 2% bar on cell area (222 um2) the
       spares alone would break.
     - The clean ``make signoff`` runs with ``--record``, and its figures
       are committed before the release run on the same build.
     - The clean ``make signoff`` and the release run of release 1.2.
     - done: release-7's ``make signoff`` ran with ``--record`` and its
       figures were committed (e1a74a7) before the release run on the same
       build, which failed only the RTL check on the pending list
   * - S5
     - serious
     - A trial without bench changes leaves out gate simulation, coverage
       and mutants, so the rewired netlist is never simulated.
     - The trial's change carries a bench patch (the new ID and a check of
       the new status bit), applied to the copy with the RTL patch, and the
       trial runs every check. The lock check on the patched copy is
       reported as what it is.
     - The trial ECO sign-off with the function group.
     - passed: eco-1 ran every check, gate simulation, coverage and
       mutants of the patched bench included, and the lock check reported
       the patched bench as changed
   * - S6
     - minor
     - Clean builds gave +7.9 to +12.7 ps of setup at SS on lane 0's
       bit-pointer loop, and fixed clusters re-place the whole block.
     - A loss is fixed at its cause (the loop's placement or the sites near
       it) without loosening a target.
     - Setup at SS on the release build.
     - passed: setup at SS +11.6 ps (release-7), the worst path now lane
       1's bit-pointer loop

Release 1.3 review
==================

A review of the release 1.3 plan (an interrupt test register made in metal
alone through the ECO stage), read against the released RTL, bench, ECO
stage and the sign-off command's notes, found E1 to E5. The plan was
changed for each of them before the first run. The statuses name runs
release-8 (the release build), events-1 (the change on that build) and
eco-2 (the trial with the mended stage).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - E1
     - serious
     - The change uses no spare flop, so the 134 tied spare flops stay and
       sign-off's RTL check fails on the changed copy as on release 1.2,
       while ``make synth-match`` compares with release 1.1's synthesis
       and fails on the changed RTL by construction.
     - The RTL row stays on the pending list as a fault of the command,
       in the copy too, and neither level is called signed off. The
       stand-in for the changed design is sign-off's own RTL check on a
       copy of the changed database without its unused spare flops
       (``make eco-rtl-standin``).
     - The ECO sign-off of release 1.3 and its RTL stand-in run.
     - passed: on events-1 the RTL check passed 7 of 7 with all 134 spare
       flops tied, so the copy's pending list (the change's own) is empty
       and the changed design's sign-off passed. The stand-in removed the
       134 spare flops and passed 7 of 7 too, and its removal stopped on a
       request naming ``apb_pslverr``'s flop. Release 1.2's row stands
   * - E2
     - serious
     - The bench patch is applied only in the copy, which has no lock
       beside it, so a patch that deleted a bench check or touched the
       limits would be judged by nothing.
     - The stage applies ``rtl.patch`` to ``rtl/`` and ``tb.patch`` to
       ``tb/`` alone and stops on any other path or patch. The released
       change's patches join the lock after release 1.3, so the
       checkout's lock check compares them.
     - ``make eco-patch-refusal`` (a patch that also edits the limits is
       refused before any copy), run in CI; the checkout's lock check
       after release.
     - passed for the stage: ``make eco-patch-refusal`` saw ``make eco``
       stop before any copy on a change whose ``rtl.patch`` also edits the
       limits, and it runs in CI. Open: the lock takes the patches after
       release
   * - E3
     - serious
     - In the first access after an APB reset and during a core reset the
       event mask is up, so a write that set bits "as if the core had
       raised the event" would end OK and set nothing.
     - The write term is ORed in after the mask, so a write always sets
       its bits, and the interface's table of requests that meet says so.
     - Bench: an ``EVENTS_SET`` write as the first access after each of
       two APB resets, and one while ``STATUS.CORE_RESET`` is 1, each
       setting its bits; seen to fail on an RTL copy with the term under
       the mask.
     - passed: the bench and gate simulation of the patched bench passed
       on events-1, and the bench failed on a copy of the changed RTL with
       the write term under the mask
   * - E4
     - serious
     - The released bench's access run uses 0x01C as an unmapped word, so
       on the changed design its read and write end OK, the write sets
       ``EVENTS.MARKER``, and the bench, gate simulation and mutants fail.
     - The bench patch takes 0x02C in that list.
     - The bench's access run on the changed RTL and netlists.
     - passed: bench, gate simulation and mutants passed on events-1 with
       0x02C in the access run
   * - E5
     - minor
     - CI builds only through scan stitching and ``make eco`` needs a
       routed database, so a bench edit near the access run would break
       ``tb.patch`` unseen until a run hours long.
     - CI applies the change's patches to a copy of the checkout and runs
       the design and bench checks there (``make eco-bench``).
     - The CI log of the release commit.
     - passed: ``.ci/run`` on a clean clone of 65a2151 (the release
       commit's flow) ran ``make eco-bench`` on the patched copy, design
       and bench passing, and ``make eco-patch-refusal``, in 525 s in all. Release 2.0 has the change in its RTL and bench, so CI's
       check of the patched copy left with ``eco/events_set``, and CI keeps
       the refusal

Release 2.0 plan
================

A review of the release 2.0 plan (a 1.1 GHz speed grade), with the earlier
plan and the requirements, recomputed its budgets from the kit's Liberty and
found G1 to G5. The plan was changed for G1 to G3 and corrected for G4, and
G5 was rejected with the version rule stated in the interface description.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - G1
     - serious
     - The memories' clocks run on the register tree, so their power rises
       with the clock, yet the IR check would add the 1.0 GHz macro
       figures (25.6 mW against 28.2 mW at 1.1 GHz), so a drop computed as
       1.82% would be about 2.0% on silicon.
     - The locked macro figures are the specification's scaled to
       1.1 GHz: 2.2, 1.1 and 0.44 mW. No limit is eased.
     - Sign-off's IR check on the release 2.0 build.
     - passed: sign-off's IR check on the release build (release-9), with
       the lock's 2.2, 1.1 and 0.44 mW, read 0.93% on VDD and 1.45% on VSS
       (estimates, typical-only memories)
   * - G2
     - minor
     - The lock now holds release 2.0's bench and macro figures, so a
       rebuild of release 1.3 from its tag compares them in its base
       sign-off, and that lock check fails.
     - Accepted in part. The ECO copy, which is release 1.3 itself, has no
       lock beside it and was signed off that way. The README says how a
       tag is rebuilt and what its lock check then compares.
     - The README's section on rebuilding release 1.3.
     - passed: the section is in the README
   * - G3
     - serious
     - A trial on release 2.0 written again as ``events_set`` or as the
       old trial has nothing to change, so the stage stops or reroutes no
       net, and spares by the same plan bring back the tied spare flops on
       which sign-off's RTL check mispaired registers in release 1.2.
     - The trial on release 2.0 is a change that it lacks (the sticky
       ``EVENTS.SLVERR`` bit, with ID 0x52D50102 in the trial alone). If
       the RTL check mispairs again, the row is listed as the command's
       fault on 2.0 and on the trial, with the RTL check on a copy without
       the unused spare flops standing in.
     - The trial ECO run on the release 2.0 database and its sign-off,
       and the RTL stand-in if the row is listed.
     - passed: the RTL check passed 7 of 7 on release 2.0 with all 134
       tied spare flops (release-9) and on the trial with 133 (trial-1), so
       no row was listed and no stand-in was needed; the trial edited and
       rerouted 20 nets, and its sign-off passed on release-9's database
       (trial-2)
   * - G4
     - minor
     - The plan gave a macro read of about 295 ps at SS from a derate of
       1.35, where the kit flop's clock to output slows by 1.40 to 1.46
       from TT to SS, so a read path would look 22 ps better than it is.
     - Rejected for the design: the constraints already derate the macros'
       late arcs and checks by 1.44, so the read is about 314 ps at SS. The
       plan's figure was corrected.
     - The macro derate check in CI, and the setup of memory read paths
       at the first 0.909 ns placement.
     - passed: the macro derate check passed in CI and in the release
       build's own checks (1.44 against the kit's 1.439); memory reads had
       +347.2 ps at SS at the first 0.909 ns placement (place-3) and
       +297.0 ps routed (speed-1), estimates
   * - G5
     - minor
     - Release 2.0 has new lane RTL and a new layout but reads ID
       0x52D50101 like release 1.3, so software cannot key a workaround on
       the block's ID.
     - Rejected: the version field counts changes of the register map and
       function, which release 2.0 shares with 1.3, and is given out across
       both lines. The interface description states the rule.
     - The bench's ID check on release 2.0, and the interface description.
     - passed: the locked bench reads 0x52D50101 in every run that reads
       ``ID`` on release 2.0's RTL, and the interface states the rule

Release 2.1 plan
================

A review of the release 2.1 plan (memory clock gating for power), with the
earlier plan, the requirements, the released RTL and flow, the kit's memory
and clock gate Liberty views and the sign-off command's notes, recomputed
the power estimate and found P1 and P2. The plan was changed for both. It
found no failing case in the gate enable timing, the function and the
bench, resets and scan shift, or coverage.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - P1
     - serious
     - A memory gate on ``rvd_clock_gate`` (``ICGx1``) would drive the
       25 fF memory clock pin alone: 187 ps of slew at TT (291 ps at SS,
       outside the memory views' table) and 141 ps of delay at SS against
       the buffer's 38 ps. Every memory input would lose about 45 ps of
       hold at FF and 108 ps at SS. Clock gates are barred from repair and
       clock nets are not repaired, and sign-off's clock slew figure
       leaves macro pins out, so nothing would fail.
     - The memory gates use ``ICGx8DC`` (about 26 ps of slew and 24 ps of
       delay at TT), placed beside the pin in the buffer's place, so the
       memory stays clocked within about 10 ps of release 2.0's arrival at
       SS. The project's clock report counts the memory clock pins against
       60 ps at TT and fails above it.
     - ``make macro-clocks`` on the release build (slew at TT, arrival at
       SS) and ``make macro-clocks-bad`` (one gate swapped to ``ICGx1``
       must fail); hold cells and hold at SS and FF on the release build.
     - passed on run gating-1 (release-10 repeats its flow): memory clock pin slew 23.6 ps at worst at
       TT, gate delay 40 to 42 ps at SS against the buffer's 46 to 49 ps;
       the bad copy failed at 150.2 ps; 3,765 hold cells, hold +23.0 ps at
       SS and +5.2 ps at FF
   * - P2
     - serious
     - Sign-off adds the memories' IR powers (28.2 mW) and counts their
       leakage (2.6 mW), so only about 53.5 mW of release-9's 84.2 mW of
       memory power is the views' clock power, and the unit gates already
       close part of the time. Gating gives about 89 mW, not the 71 mW that
       an 82.8 mW base gave, and a goal of 85 mW would be missed.
     - The estimate is re-based on release-9's per-instance power before
       any RTL change. The goal is at most 90 mW. Further savings are
       looked for in the per-instance table.
     - Run record power-0 (the re-based estimate, committed before the RTL
       change); sign-off's ``power_mw`` goal on the release build, and the
       release record's power by memory kind and measured clock duties.
     - passed: power-0 expected about 89.1 mW; sign-off's ``power_mw`` on
       run gating-1 is 88.7 mW against the goal of 90 (an estimate), with
       power by memory kind and duties in run record release-10
