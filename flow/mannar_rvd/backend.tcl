# Mannar-RVD settings from the clock tree on

# Clock tree
set macro_clock_pins {clk wclk rclk}
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
# Each memory clock pin is driven by a gate of its own from the RTL,
# sized for the pin's 25 fF
set macro_clock_gate ICGx8DC_ASAP7_75t_L
# Clock nets to registers and memories wider than this span (half the
# perimeter, um), or with a sink farther than the reach from the driver, are
# split by tiles of this size, each with its own buffer
set clock_leaf_span 60
set clock_leaf_reach 24
set clock_leaf_tile 30
set clock_split_buffer BUFx12_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 40

# Global routing: the share of each layer's tracks held back. With 0.6 on M2
# and 0.4 on M3, release-1's first route needed 48 of its 50 extra iterations
# and the incremental update after repair ran over an hour in maze routing.
# 0.5 and 0.3 had routed route-2's trial without overflow.
set layer_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.15 M6 0.15 M7 0.15}

# Detailed routing and fill
# The filler must match the threshold implant of the cells beside it, so
# each flavour has its own
set fill_cells {}
foreach tag $vt_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
set route_iterations 64

# Final netlist, without the cells that hold no logic
set netlist_removed_cells {TAPCELL* FILLER* DECAP*}
