# Mannar-RVD flow settings

# Design and kit
set design mannar_rvd
set platform_dir /opt/orfs/flow/platforms/asap7
set build_dir build/flow
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
}
set lib_dir $build_dir/lib

set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28}
set vt_tags {L R SL}
set vt_names {L LVT R RVT SL SLVT}
set lib_groups {AO_{VT}_{C}_nldm_211120 INVBUF_{VT}_{C}_nldm_220122 OA_{VT}_{C}_nldm_211120 SEQ_{VT}_{C}_nldm_220123 SIMPLE_{VT}_{C}_nldm_211120}

# Synthesis
set clock_period_ps 1000
set flop_cell DFFHQNx1_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}

# Keep flops on DFFHQNx1, whose scan twin is SDFHx1, and keep mapping off the
# small xp cells to ease congestion.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DHL* DLL*}

# Floorplan
# Outline from the first synthesis: see flow/mannar_rvd/floorplan.tcl
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set core_margin 1.080
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
set power_net VDD
set ground_net VSS
set bump_pitch 50.0
set bump_size 16.0
# M7 straps of 0.864 um a rail every 5.4 um, and macro grids at 1.08 um on
# M5 and 2.7 um on M6, 1.2 um over the weight memories, took the VSS drop
# from 2.40% to 1.38% on route-2's layout. M7 may be at most 0.64 um wide
# (M7.W.2) and takes the widths of its table, so the copper runs as 0.544 um
# straps a rail every 2.7 um.
set m7_width 0.544
set m7_pitch 2.7
# Macro grids: name, masters, M5 pitch, M6 width and M6 pitch
set macro_grids {
  macros {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} 1.08 0.288 2.7
  weights {fakeram7_64x28} 1.08 0.288 1.2
}

# Scan
set scan_flop SDFHx1_ASAP7_75t_L
set scan_flop_plain DFFHQNx1_ASAP7_75t_L
set scan_enable_port scan_en

# Scan chains: seven on core_clk, one on apb_clk
set scan_clocks {core_clk apb_clk}
set chain_counts {7 1}
set scan_ports_in {}
set scan_ports_out {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend scan_ports_in "scan_in\[$chain\]"
  lappend scan_ports_out "scan_out\[$chain\]"
}
set chain_strip_width 3.0
set scan_port_buffer BUFx4_ASAP7_75t_L

# Constraints for every stage, with the test controls left free
set flow_sdc flow/mannar_rvd/flow.sdc

# Placement
set place_density 0.72
# Repair with margins for what routing and extraction take from the
# estimates, which was 28 ps of setup and 13 ps of fast-corner hold on a
# routed run without them
set setup_margin 10.0
# Route-2 met hold by only 2.3 ps at the fast corner with a margin of 15 ps,
# and a block's hold reads 4 to 6 ps worse in the chip's flat timing
set hold_margin 25.0
# repair_timing stalls on a few scan paths between the gated trees and the
# free-running tree (RSZ-0064), where the skew reaches 70 ps at the fast
# corner. Those get buffers at the endpoint, up to this many rounds.
set hold_mend_buffer BUFx2_ASAP7_75t_R
set hold_mend_rounds 8
# Repair slew and capacitance this far (%) inside the limits, so that the
# detours of routing stay under them: route-2 had one pin 3 ps over at the
# slow corner after repair without a margin
set slew_margin 15
set cap_margin 10
set max_buffer_percent 30
set port_buffer BUFx4_ASAP7_75t_L
