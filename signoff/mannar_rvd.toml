# Mannar-RVD sign-off configuration

include = ["signoff/mannar_rvd.limits.toml", "signoff/mannar_rvd.bumps.toml", "signoff/mannar_rvd.common.toml"]
design = "design.json"

# About 50,000 cells and 20 macros, flat
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"
