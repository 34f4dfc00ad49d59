# Mannar-RVD sign-off configuration for a metal-only ECO

include = ["signoff/mannar_rvd.limits.toml", "signoff/mannar_rvd.bumps.toml", "signoff/mannar_rvd.common.toml"]
design = "design.json"

# The design's own name, so that the lock holds this file to the locked
# limits and the record check compares the changed design with the
# released figures
name = "mannar_rvd"

# About 50,000 cells and 20 macros, flat
patience = 4

# Run inside the ECO's copy of the project, where build/flow/1_synth.v is
# the changed RTL synthesized again and build/flow/base holds the start
[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Metal-only change: the base layers, pins and outline of the start stay,
# and so do its ports, cell places and clock tree
[frozen]
start = "build/flow/base/6_final.odb"
keep = ["base_layers", "placement", "ports", "clock_tree", "pins", "pin_order", "outline"]

# Only the nets that the edit changed are routed again. make eco writes
# their count here in the copy.
[[goal]]
figure = "nets_rerouted"
max = 0 # edited nets
