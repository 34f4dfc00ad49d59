# Mannar-RVD floorplan

# Outline
# From the first synthesis of the full RTL:
#   standard cells 9,209 um2 + macros 13,599 um2 (LEF outlines) = 22,808 um2
#   core at 56% utilization: 22,808 / 0.56 = 40,729 um2
#   height sqrt(40,729 / 1.6) = 159.5 um, so 591 rows of 0.27 um = 159.570 um
#   width 40,729 / 159.57 = 255.2 um, so 4,727 sites of 0.054 um = 255.258 um (1.60:1)
set core_width 255.258
set core_height 159.570
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Find macros by master and lane
proc lane_macros {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set name [$inst getName]
    if {![regexp {(?:lane|mosaic)[^0-9/]*([0-3])} $name -> lane]} {
      error "no lane index in $name"
    }
    dict lappend found $lane $inst
  }
  foreach lane [dict keys $found] {
    dict set found $lane [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $found $lane]]
  }
  return $found
}

# Place one macro on the site grid and on a row whose M4 tracks meet the macro's
# pins. Rows 4, 12, 20 and so on do, since 45 r + 188 is then a multiple of 8
# (0.27 um rows, 0.048 um tracks at 0.012, first pin centre 0.060 um up).
proc place_on_grid {inst x y orient direction} {
  global core_margin site_width row_height
  set column [expr {round(($x - $core_margin) / $site_width)}]
  set row [expr {int(floor(($y - $core_margin) / $row_height + 1e-6))}]
  while {$row % 8 != 4} {
    incr row $direction
  }
  set x [expr {$core_margin + $column * $site_width}]
  set y [expr {$core_margin + $row * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Macro sizes (um)
set slice_width 16.720
set slice_height 84.000
set bitbuf_width 8.360
set coef_width 8.360
set weights_width 14.630

# Lane columns, lane 0 at the west
set lane_width [expr {$core_width / 4}]
set core_top [expr {$core_margin + $core_height}]
set slices [lane_macros fakeram_256x128]
set bitbufs [lane_macros fakeregfile_128x64]
set coefs [lane_macros fakeregfile_64x64]
set weights [lane_macros fakeram7_64x28]
if {[dict size $slices] != 4 || [dict size $bitbufs] != 4 || [dict size $coefs] != 4 || [dict size $weights] != 4} {
  error "expected four lanes of macros"
}

for {set lane 0} {$lane < 4} {incr lane} {
  set west [expr {$core_margin + $lane * $lane_width + $macro_halo}]
  set east [expr {$core_margin + ($lane + 1) * $lane_width - $macro_halo}]

  # Place slice buffers on the north edge, pins facing the mosaic channel
  lassign [dict get $slices $lane] slice_west slice_east
  place_on_grid $slice_west $west [expr {$core_top - $slice_height}] MY -1
  place_on_grid $slice_east [expr {$east - $slice_width}] [expr {$core_top - $slice_height}] R0 -1

  # Place bit buffer and coefficient buffer on the south edge, pins facing the lane logic
  place_on_grid [dict get $bitbufs $lane] $west $core_margin MY 1
  place_on_grid [dict get $coefs $lane] [expr {$east - $coef_width}] $core_margin R0 1

  # Centre the weight memory between them, pins west toward the bit buffer
  set centre [expr {$core_margin + ($lane + 0.5) * $lane_width}]
  place_on_grid [dict get $weights $lane] [expr {$centre - $weights_width / 2}] $core_margin R0 1
}

# Cut rows under macros and halos, then add taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# No reduced-density band beside the macro pins: with such bands the global
# placer diverged (GPL-0998) and the legalizer took them as full blockages,
# so they were lifted in every stage that placed cells. Hold buffers at the
# macro pins find room at the placed utilization, as route-2 showed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pins
set core_ports [lmap bterm [$block getBTerms] {$bterm getName}]
set west_pins [lsearch -all -inline $core_ports s_axis_*]
set east_pins [lsearch -all -inline $core_ports m_axis_*]
set clock_pins {core_clk apb_clk}
set south_pins {}
foreach port $core_ports {
  if {$port ni $west_pins && $port ni $east_pins && $port ni $clock_pins} {
    lappend south_pins $port
  }
}

# Keep s_axis_ and m_axis_ in the corridor between the macro rows
set corridor_low [expr {$core_margin + 1.080 + 33.600 + $macro_halo}]
set corridor_high [expr {$core_top - $slice_height - $macro_halo}]
set_io_pin_constraint -pin_names $west_pins -region left:$corridor_low-$corridor_high
set_io_pin_constraint -pin_names $east_pins -region right:$corridor_low-$corridor_high
set_io_pin_constraint -pin_names $south_pins -region bottom:*

# Keep south pins in the gaps between the south macros
set excludes [list top:* left:0-$corridor_low left:$corridor_high-$die_height \
  right:0-$corridor_low right:$corridor_high-$die_height]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] < round(($core_margin + 1) * $dbu)} {
    set x_low [expr {[$box xMin] / double($dbu) - $macro_halo}]
    set x_high [expr {[$box xMax] / double($dbu) + $macro_halo}]
    lappend excludes bottom:$x_low-$x_high
  }
}

# Put the clocks at the south centre, in the gap between lanes 1 and 2
set track [expr {round(($die_width / 2 - 0.012) / 0.048)}]
foreach pin $clock_pins offset {-10 10} {
  set x [expr {0.012 + ($track + $offset) * 0.048}]
  place_pin -pin_name $pin -layer $pin_layer_vertical -location [list $x 0] -pin_size {0.024 0.240} \
    -force_to_die_boundary
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance 4 -min_distance_in_tracks {*}[concat {*}[lmap region $excludes {list -exclude $region}]]
