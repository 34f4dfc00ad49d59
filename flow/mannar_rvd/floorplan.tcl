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
# Release 2.0 is a drop-in for release 1.3, so every signal pin is placed on
# release 1.3's rectangle from its pin list
source flow/mannar_rvd/pins.tcl

# Corridor between the macro rows, which s_axis_ and m_axis_ pins face
set corridor_low [expr {$core_margin + 1.080 + 33.600 + $macro_halo}]
set corridor_high [expr {$core_top - $slice_height - $macro_halo}]

# Bus stations
# Each station rank of a long bus is held in a small region on its bus. The
# last rank goes where the larger of its reach to the farthest sink and its
# share of the way from the source is least, and earlier ranks are spaced
# evenly before it, so a single far sink puts two ranks at a third and two
# thirds of the way. A unit is found by its macros' pins, or by its ports where
# it has none. The transform is taken at the centre of the corridor, and a
# mosaic unit at the mouth of its channel.
set station_density 0.5
set scan_growth 1.25
set grid_step 1.0
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
      [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
  }
}

# Give the mean position of the signal pins of macros or ports
proc macro_point {insts} {
  set points {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        lassign [$iterm getAvgXY] found x y
        lappend points $x $y
      }
    }
  }
  return [mean_point $points]
}

proc port_point {pattern} {
  global block
  set points {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return [mean_point $points]
}

proc mean_point {points} {
  global dbu
  if {![llength $points]} {
    error "no pins to find a unit by"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach {x y} $points {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {[llength $points] / 2}]
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# Find registers by name
proc registers_named {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]] && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no register matches $pattern"
  }
  return $found
}

# Give the centres where a square of this side clears the macros, their halos
# and the regions made so far
proc open_points {side} {
  global blocked core_margin core_width core_height grid_step
  set half [expr {$side / 2}]
  set points {}
  for {set x [expr {$core_margin + $half}]} {$x <= $core_margin + $core_width - $half} {set x [expr {$x + $grid_step}]} {
    for {set y [expr {$core_margin + $half}]} {$y <= $core_margin + $core_height - $half} {set y [expr {$y + $grid_step}]} {
      set clear 1
      foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x + $half > $x0 && $x - $half < $x1 && $y + $half > $y0 && $y - $half < $y1} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend points $x $y
      }
    }
  }
  return $points
}

# Hold one rank in a region around a point
proc hold_rank {name members x y side} {
  global block dbu blocked core_margin row_height site_width
  set x0 [expr {$core_margin + round(($x - $side / 2 - $core_margin) / $site_width) * $site_width}]
  set y0 [expr {$core_margin + round(($y - $side / 2 - $core_margin) / $row_height) * $row_height}]
  set x1 [expr {$x0 + round($side / $site_width) * $site_width}]
  set y1 [expr {$y0 + round($side / $row_height) * $row_height}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  # The scan swap makes every flop anew, so placement restores the members by name
  odb::dbStringProperty_create $group members [lmap inst $members {$inst getName}]
  lappend blocked [list $x0 $y0 $x1 $y1]
  puts [format "Station %s: %d registers in %.1f %.1f %.1f %.1f" $name [llength $members] $x0 $y0 $x1 $y1]
}

# Place the ranks of one bus from its source to its sinks
proc place_stations {bus source sinks ranks} {
  global dbu station_density scan_growth core_width
  lassign $source source_x source_y
  set count [llength $ranks]
  set sides {}
  foreach members $ranks {
    set area 0.0
    foreach inst $members {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    lappend sides [expr {sqrt($area / $dbu / $dbu * $scan_growth / $station_density)}]
  }

  # Leave a bus alone whose farthest sink is within a third of the width
  set span 0.0
  foreach sink $sinks {
    lassign $sink x y
    set span [expr {max($span, abs($x - $source_x) + abs($y - $source_y))}]
  }
  if {$span < $core_width / 3} {
    puts [format "Station %s: span %.0f um, left to the placer" $bus $span]
    return {}
  }

  # Find the last rank's point
  set best ""
  foreach {x y} [open_points [lindex $sides end]] {
    set reach 0.0
    set total [expr {abs($x - $source_x) + abs($y - $source_y)}]
    foreach sink $sinks {
      lassign $sink sink_x sink_y
      set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
      set reach [expr {max($reach, $distance)}]
      set total [expr {$total + $distance}]
    }
    set cost [expr {max($reach, (abs($x - $source_x) + abs($y - $source_y)) / $count) + 0.001 * $total}]
    if {$best eq "" || $cost < $best} {
      set best $cost
      set last_x $x
      set last_y $y
    }
  }
  if {$best eq ""} {
    error "no room for the last station of $bus"
  }

  # Space the ranks evenly up to it
  for {set rank 1} {$rank <= $count} {incr rank} {
    set side [lindex $sides [expr {$rank - 1}]]
    set target_x [expr {$source_x + ($last_x - $source_x) * $rank / $count}]
    set target_y [expr {$source_y + ($last_y - $source_y) * $rank / $count}]
    set nearest ""
    foreach {x y} [open_points $side] {
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set point [list $x $y]
      }
    }
    if {$nearest eq ""} {
      error "no room for station $rank of $bus"
    }
    hold_rank "station_[string map {{ } _} $bus]_$rank" [lindex $ranks [expr {$rank - 1}]] {*}$point $side
  }
  return $point
}

# Find the units
set corridor_centre [list [expr {$die_width / 2}] [expr {($corridor_low + $corridor_high) / 2}]]
set dispatch [port_point s_axis_*]
set output [port_point m_axis_*]
set core_control [port_point apb_*]
set bit_buffers {}
set weight_memories {}
foreach lane {0 1 2 3} {
  lappend bit_buffers [macro_point [dict get $bitbufs $lane]]
  lappend weight_memories [macro_point [dict get $weights $lane]]
  set coefficient_buffer($lane) [macro_point [dict get $coefs $lane]]
  set mosaic($lane) [list [lindex [macro_point [dict get $slices $lane]] 0] $corridor_high]
}

# Place the stations of each bus. The result station is left to the placer,
# because its capture registers follow the slice buffers' data pins up the
# whole height of every channel.
set weight_station [registers_named {^g_lane\[[0-3]\]\.u_lane\.wt_}]
place_stations bitstream $dispatch $bit_buffers [list [registers_named {^g_lane\[[0-3]\]\.u_lane\.bs_}]]
# The weight bus's second rank is in each lane, and each is held on the way
# from the first rank to its own memory
set weight_first [place_stations "weight write" $core_control $weight_memories [list $weight_station]]
foreach lane {0 1 2 3} {
  place_stations "weight write $lane" $weight_first [list [lindex $weight_memories $lane]] \
    [list [registers_named "^g_lane\\\[$lane\\\]\\.u_lane\\.u_dequant\\.(weight_(valid|write|addr)|u_ram\\.wdata)"]]
}
foreach lane {0 1 2 3} {
  place_stations "coefficients $lane" $coefficient_buffer($lane) [list $corridor_centre] \
    [list [registers_named "^g_lane\\\[$lane\\\]\\.u_station_cb_(data|valid)"]]
  place_stations "pixels $lane" $mosaic($lane) [list $output] \
    [list [registers_named "^g_lane\\\[$lane\\\]\\.u_station_px_(data|valid)"]]
}
