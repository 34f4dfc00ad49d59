# Mannar-RVD top mesh

# Straps on M8 and M9, both power only. The kit allows just under 2.0 um.
# At 1.8 um six straps fit under a 16 um pad with the 1.0 um that wide wires
# need between them, and no strap reaches the 1.805 um of the minimum-cut rule.
set mesh_layers {M8 M9}
set mesh_width 1.8
set mesh_spacing 1.0

# Leave out a gap strap that would be narrower than this
set mesh_min_width 1.2

# Gaps between bump columns take three straps. The odd one goes to VSS,
# whose bumps lie 43 um from the south edge, against 18 um for VDD.
set mesh_gap_rail $ground_net

# Keep straps this far inside the die
set mesh_edge_margin 0.2

# Via arrays from each layer to the next: rule, cut, cut pitch and the least
# enclosure. These pitches meet the V7 and V8 spacing rules, and the V8 one
# also keeps the GDS wires clean.
set mesh_vias {
  M7 {rule M8_M7 cut 0.032 pitch 0.078 enclosure 0.011}
  M8 {rule M9_M8 cut 0.040 pitch 0.114 enclosure 0.020}
}
