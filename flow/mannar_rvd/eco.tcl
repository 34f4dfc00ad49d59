# Mannar-RVD closing ECO settings

# List drivers of pins whose slew comes within 20 ps of the cells' 320 ps
# limit at either corner, so that sign-off's extraction, which differs a
# little from the flow's, still finds them under it. With 10 ps, route-4's
# sign-off still read 315.9 ps on a pin that the flow had under 310.
set eco_max_slew 300

# Report the pins still over this after the swaps: sign-off's worst data slew
# must stay within 5% of the limit
set eco_slew_target 304

# Swap each to the SLVT cell of the same size, which has the same footprint
# and pins, so that the routing stays as it is
set eco_flavour SL

# Swap the cells on the worst hold path of each endpoint with less hold
# slack than this at either corner to RVT, where the cell has this much
# setup slack. Release-3's first sign-off read -0.4 ps at FF on an input
# port path (s_axis_tdata[31] to the dispatch) that the flow's timing put
# over 5 ps: the port budgets count from the mean clock arrival, which the
# flow takes with both corners loaded and sign-off at one corner. So a path
# from or to a port takes the wider target.
set eco_hold_target 12
set eco_port_hold_target 30
set eco_hold_setup_room 60

# Port registers of core_clk, and how far after their mean clock arrival at
# SS a register's leaf is swapped to SLVT. Sign-off allows 50 ps and measured
# 51.4 ps on run release-6, where the flow's own timing put the latest 38.6 ps
# after its mean, so the target leaves that gap.
set eco_port_inputs {s_axis_* m_axis_tready}
set eco_port_outputs {m_axis_* s_axis_tready}
set eco_port_skew_target 30
