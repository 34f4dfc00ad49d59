# Mannar-RVD power grid

# Supplies
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Bumps
# The chip's bumps sit on a 50 um grid for each rail, VSS offset from VDD by half a
# pitch in x and y, and centred on the die. M9 straps run under every bump column.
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
set stream [open $build_dir/reports/bumps.txt w]
puts $stream "net x_um y_um"
foreach bump $bumps {
  puts $stream [join $bump " "]
}
close $stream

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Keep both rails within the width of the narrowest macro (8.36 um)
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.0

# Top mesh, power only
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 2.0 -extend_to_boundary

# Put three M9 straps of each rail under each of its bump columns, inside the
# 16 um pad. Each rail gets its own straps, so a strap never lands under a bump
# of the other rail.
set strap_width 1.6
set strap_step [expr {($bump_size - 2 * $strap_width) / 2}]
set core_x0 [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]
foreach net [list $power_net $ground_net] column_x [list $vdd_x0 [expr {$vdd_x0 + $bump_pitch / 2}]] {
  foreach shift [list -$strap_step 0 $strap_step] {
    set offset [expr {$column_x + $shift - $strap_width / 2 - $core_x0}]
    add_pdn_stripe -grid core -layer M9 -nets $net -width $strap_width -pitch $bump_pitch \
      -offset $offset -extend_to_boundary
  }
}

# Via stacks, with cut pitches that meet the V6 and V8 spacing rules
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid: M5 and M6 straps over the M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -orient {R0 MY} -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
