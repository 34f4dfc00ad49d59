# Mannar-RVD sign-off configuration for the RTL stand-in of a metal-only ECO

include = ["signoff/mannar_rvd.limits.toml", "signoff/mannar_rvd.bumps.toml", "signoff/mannar_rvd.common.toml"]
design = "design.json"

# About 50,000 cells and 20 macros, flat
patience = 4

# Run inside the ECO's copy of the project with --only rtl. The database is
# the changed one without its unused spare flops, which make eco-rtl-standin
# writes. It is fit for the rtl check alone: its joined scan nets are
# unrouted, and the GDS is the changed design's.
[files]
synth = "build/flow/1_synth.v"
odb = "build/standin/standin.odb"
gds = "build/flow/6_final.gds"
