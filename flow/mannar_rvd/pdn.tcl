# Mannar-RVD power grid: the one grid from placement to sign-off

# Supplies
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Bumps
# The chip's bumps sit on a 50 um grid for each rail, VSS offset from VDD by half a
# pitch in x and y, and centred on the die.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set vdd_x0 [expr {fmod($die_width / 2 - $bump_pitch / 4, $bump_pitch)}]
set vdd_y0 [expr {fmod($die_height / 2 - $bump_pitch / 4, $bump_pitch)}]
set bumps {}
for {set x $vdd_x0} {$x < $die_width} {set x [expr {$x + $bump_pitch / 2}]} {
  set net [expr {round(($x - $vdd_x0) / ($bump_pitch / 2)) % 2 ? $ground_net : $power_net}]
  set y0 [expr {$net eq $power_net ? $vdd_y0 : $vdd_y0 + $bump_pitch / 2}]
  for {set y $y0} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
    lappend bumps [list $net [format %.3f $x] [format %.3f $y]]
  }
}
file mkdir $build_dir/reports
set stream [open $build_dir/reports/bumps.txt w]
puts $stream "net x_um y_um"
foreach bump $bumps {
  puts $stream [join $bump " "]
}
close $stream

# Standard cell grid up to M7. The mesh on M8 and M9 is drawn below.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Alternate the rails at half the pitch. M7 is at most 0.64 um wide (M7.W.2).
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset 1.0

# Via stacks, with cut pitches that meet the V6 spacing rule
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Macro grids: M5 and M6 straps over the M4 supply pins
foreach {name masters m5_pitch m6_width m6_pitch} $macro_grids {
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $masters \
    -orient {R0 MY} -halo [lrepeat 4 $macro_halo]
  add_pdn_stripe -grid $name -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 1.0
  add_pdn_stripe -grid $name -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch {0.078 0.078}
}

pdngen

# Top mesh on M8 and M9, power only. The kit allows straps just under 2.0 um.
# At 1.8 um six straps fit under a 16 um pad with the 1.0 um that wide wires
# need between them, and no strap reaches the 1.805 um of the minimum-cut rule.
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
source flow/mesh.tcl
