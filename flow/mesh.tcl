# Top mesh on M8 and M9, drawn by the power-grid stage after pdngen has built
# the grid up to M7. Sourced with these set: bumps (a list of net, x and y in
# um), the mesh settings of the block's grid file, power_net, ground_net and
# bump_size. The supply pins are the M9 straps under each bump's pad.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc to_dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

# Read the bump columns of each rail
set columns {}
foreach bump $bumps {
  lassign $bump net_name x y
  dict set columns [to_dbu $x] $net_name
}

# Lay M9 straps of its own rail under each bump column, as many as fit
set width [to_dbu $mesh_width]
set spacing [to_dbu $mesh_spacing]
set pad_half [to_dbu [expr {$bump_size / 2}]]
set per_pad [expr {($pad_half * 2 + $spacing) / ($width + $spacing)}]
set pad_span [expr {$per_pad * $width + ($per_pad - 1) * $spacing}]
set straps {}
foreach x [lsort -integer [dict keys $columns]] {
  set left [expr {$x - $pad_span / 2}]
  for {set index 0} {$index < $per_pad} {incr index} {
    set x0 [expr {$left + $index * ($width + $spacing)}]
    lappend straps [list [dict get $columns $x] $x0 [expr {$x0 + $width}]]
  }
}
puts "mesh: $per_pad M9 straps under each of [dict size $columns] bump columns"

# Fill each gap between columns, and at the die's sides, with alternating
# straps as wide as the gap allows
proc fill_gap {low high left_net right_net} {
  global width spacing mesh_min_width mesh_gap_rail dbu power_net ground_net
  set room [expr {$high - $low}]
  set count [expr {int(ceil(double($room + $spacing) / ($width + $spacing)))}]
  while {$count > 0 && ($room - ($count - 1) * $spacing) / $count < $mesh_min_width * $dbu} {
    incr count -1
  }
  if {$count == 0} {
    return {}
  }
  # Keep the width even, since odb takes no box that is odd in both sizes
  set strap_width [expr {min($width, ($room - ($count - 1) * $spacing) / $count / 2 * 2)}]
  set gap [expr {($room - $count * $strap_width) / max(1, $count - 1)}]
  # Give an odd strap to the weaker rail, else start with the other rail
  # than the column on the left, or at the west side, end with the other
  # rail than the column on the right
  if {$count % 2 && $mesh_gap_rail ne ""} {
    set net $mesh_gap_rail
  } elseif {$left_net ne ""} {
    set net [expr {$left_net eq $power_net ? $ground_net : $power_net}]
  } else {
    set net [expr {($right_net eq $power_net) == ($count % 2) ? $ground_net : $power_net}]
  }
  set filled {}
  for {set index 0} {$index < $count} {incr index} {
    set x0 [expr {$low + $index * ($strap_width + $gap)}]
    lappend filled [list $net $x0 [expr {$x0 + $strap_width}]]
    set net [expr {$net eq $power_net ? $ground_net : $power_net}]
  }
  return $filled
}
set margin [to_dbu $mesh_edge_margin]
set straps [lsort -integer -index 1 $straps]
set gaps [fill_gap [expr {[$die xMin] + $margin}] [expr {[lindex $straps 0 1] - $spacing}] "" [lindex $straps 0 0]]
for {set index 1} {$index < [llength $straps]} {incr index} {
  lassign [lindex $straps [expr {$index - 1}]] left_net - left_end
  lassign [lindex $straps $index] right_net right_start
  if {$right_start - $left_end > $spacing} {
    lappend gaps {*}[fill_gap [expr {$left_end + $spacing}] [expr {$right_start - $spacing}] $left_net $right_net]
  }
}
lassign [lindex $straps end] last_net - last_end
lappend gaps {*}[fill_gap [expr {$last_end + $spacing}] [expr {[$die xMax] - $margin}] $last_net ""]
set m9_straps [lsort -integer -index 1 [concat $straps $gaps]]
puts "mesh: [llength $m9_straps] M9 straps, [llength $gaps] of them between columns"

# Lay M8 straps across the die, alternating rails at the tightest pitch
set room [expr {[$die dy] - 2 * $margin}]
set count [expr {($room + $spacing) / ($width + $spacing)}]
set y0 [expr {[$die yMin] + ($room - $count * $width - ($count - 1) * $spacing) / 2 + $margin}]
set m8_straps {}
for {set index 0} {$index < $count} {incr index} {
  set y [expr {$y0 + $index * ($width + $spacing)}]
  lappend m8_straps [list [expr {$index % 2 ? $ground_net : $power_net}] $y [expr {$y + $width}]]
}
puts "mesh: [llength $m8_straps] M8 straps"

# Make one via array for each size of crossing
proc via_array {bottom_name x_size y_size} {
  global block tech mesh_vias dbu
  set settings [dict get $mesh_vias $bottom_name]
  set cut [expr {round([dict get $settings cut] * $dbu)}]
  set pitch [expr {round([dict get $settings pitch] * $dbu)}]
  set enclosure [expr {round([dict get $settings enclosure] * $dbu)}]
  set columns [expr {($x_size - 2 * $enclosure - $cut) / $pitch + 1}]
  set rows [expr {($y_size - 2 * $enclosure - $cut) / $pitch + 1}]
  if {$columns < 1 || $rows < 1} {
    return NULL
  }
  set name mesh_${bottom_name}_${x_size}_${y_size}
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set rule [$tech findViaGenerateRule [dict get $settings rule]]
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule $rule
  set params [$via getViaParams]
  set bottom [$tech findLayer $bottom_name]
  set cut_layer [$bottom getUpperLayer]
  $params setBottomLayer $bottom
  $params setCutLayer $cut_layer
  $params setTopLayer [$cut_layer getUpperLayer]
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing [expr {$pitch - $cut}]
  $params setYCutSpacing [expr {$pitch - $cut}]
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  set x_enclosure [expr {($x_size - $columns * $pitch + $pitch - $cut) / 2}]
  set y_enclosure [expr {($y_size - $rows * $pitch + $pitch - $cut) / 2}]
  $params setXBottomEnclosure $x_enclosure
  $params setYBottomEnclosure $y_enclosure
  $params setXTopEnclosure $x_enclosure
  $params setYTopEnclosure $y_enclosure
  $via setViaParams $params
  return $via
}

# Stop on any box that odb refuses, which it does without a message
proc add_box {args} {
  if {[odb::dbSBox_create {*}$args] eq "NULL"} {
    error "mesh: odb refused the box $args"
  }
}

# Draw the straps, with their vias to the M7 straps and to each other
set x_low [$die xMin]
set x_high [$die xMax]
set y_low [$die yMin]
set y_high [$die yMax]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  set m7_straps {}
  foreach box [join [lmap old_wire [$net getSWires] {$old_wire getWires}]] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
      lappend m7_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  set vias {M7 0 M8 0}
  foreach strap $m8_straps {
    lassign $strap strap_net y0 y1
    if {$strap_net ne $net_name} {
      continue
    }
    add_box $wire $m8 $x_low $y0 $x_high $y1 STRIPE
    foreach lower $m7_straps {
      lassign $lower x0 lower_y0 x1 lower_y1
      set cross_y0 [expr {max($y0, $lower_y0)}]
      set cross_y1 [expr {min($y1, $lower_y1)}]
      if {$cross_y1 <= $cross_y0} {
        continue
      }
      set via [via_array M7 [expr {$x1 - $x0}] [expr {$cross_y1 - $cross_y0}]]
      if {$via ne "NULL"} {
        add_box $wire $via [expr {($x0 + $x1) / 2}] [expr {($cross_y0 + $cross_y1) / 2}] STRIPE
        dict incr vias M7
      }
    }
    foreach upper $m9_straps {
      lassign $upper upper_net x0 x1
      if {$upper_net ne $net_name} {
        continue
      }
      set via [via_array M8 [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
      add_box $wire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
      dict incr vias M8
    }
  }
  foreach strap $m9_straps {
    lassign $strap strap_net x0 x1
    if {$strap_net eq $net_name} {
      add_box $wire $m9 $x0 $y_low $x1 $y_high STRIPE
    }
  }
  puts "mesh: $net_name gets [dict get $vias M7] V7 and [dict get $vias M8] V8 arrays"

  # The supply pins are the parts of the rail's M9 straps under each of its
  # bumps' pads, where the chip's bumps connect
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net $net_name]
    $port setIoType INOUT
    $port setSigType [$net getSigType]
  }
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pins 0
  foreach bump $bumps {
    lassign $bump bump_net bump_x bump_y
    if {$bump_net ne $net_name} {
      continue
    }
    set pad_x0 [to_dbu [expr {$bump_x - $bump_size / 2}]]
    set pad_x1 [to_dbu [expr {$bump_x + $bump_size / 2}]]
    set pad_y0 [expr {max($y_low, [to_dbu [expr {$bump_y - $bump_size / 2}]])}]
    set pad_y1 [expr {min($y_high, [to_dbu [expr {$bump_y + $bump_size / 2}]])}]
    set pin [odb::dbBPin_create $port]
    foreach strap $m9_straps {
      lassign $strap strap_net x0 x1
      if {$strap_net eq $net_name && $x0 >= $pad_x0 && $x1 <= $pad_x1} {
        odb::dbBox_create $pin $m9 $x0 $pad_y0 $x1 $pad_y1
      }
    }
    if {[llength [$pin getBoxes]] == 0} {
      error "mesh: no $net_name strap under the bump at $bump_x $bump_y"
    }
    $pin setPlacementStatus FIRM
    incr pins
  }
  puts "mesh: $net_name has $pins pins, one under each bump"
}

