# Metal-only ECO procedures

# Offsets of a patch from its point. The decoder's getRect has no Tcl form,
# so the four values are read from the wire's data at the patch.
proc wire_rect {wire id} {
  lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}
}

# Shapes of a routed wire as {layer x_low y_low x_high y_high} and
# {via name x y}. A segment ends half its width past its points unless the
# point gives its own extension.
proc wire_shapes {wire} {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      set layer [$decoder getLayer]
      set half [expr {[$layer getWidth] / 2}]
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set half [expr {[[$decoder getRule] getWidth] / 2}]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$op == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set extension $half
      } else {
        lassign [$decoder getPoint_ext] x y extension
      }
      if {[llength $previous]} {
        lassign $previous previous_x previous_y previous_extension
        if {$x != $previous_x && $y != $previous_y} {
          error "metal eco: diagonal segment on [$layer getName]"
        }
        if {$y == $previous_y} {
          set low_extension [expr {$x >= $previous_x ? $previous_extension : $extension}]
          set high_extension [expr {$x >= $previous_x ? $extension : $previous_extension}]
          lappend shapes [list [$layer getName] [expr {min($x, $previous_x) - $low_extension}] [expr {$y - $half}] \
            [expr {max($x, $previous_x) + $high_extension}] [expr {$y + $half}]]
        } else {
          set low_extension [expr {$y >= $previous_y ? $previous_extension : $extension}]
          set high_extension [expr {$y >= $previous_y ? $extension : $previous_extension}]
          lappend shapes [list [$layer getName] [expr {$x - $half}] [expr {min($y, $previous_y) - $low_extension}] \
            [expr {$x + $half}] [expr {max($y, $previous_y) + $high_extension}]]
        }
      }
      set previous [list $x $y $extension]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lassign $previous x y
      lappend shapes [list via [[$decoder getTechVia] getName] $x $y]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lassign $previous x y
      lappend shapes [list via [[$decoder getVia] getName] $x $y]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lassign $previous x y
      lassign [wire_rect $wire [$decoder getJunctionId]] delta_x_low delta_y_low delta_x_high delta_y_high
      lappend shapes [list [$layer getName] [expr {$x + $delta_x_low}] [expr {$y + $delta_y_low}] \
        [expr {$x + $delta_x_high}] [expr {$y + $delta_y_high}]]
    } elseif {$op != $odb::dbWireDecoder_ITERM && $op != $odb::dbWireDecoder_BTERM} {
      error "metal eco: wire opcode $op is not handled"
    }
  }
  return $shapes
}

# Bounding box of a list of wire shapes
proc shapes_box {shapes} {
  set xs {}
  set ys {}
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lappend xs [lindex $shape 2]
      lappend ys [lindex $shape 3]
    } else {
      lappend xs [lindex $shape 1] [lindex $shape 3]
      lappend ys [lindex $shape 2] [lindex $shape 4]
    }
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# Find a via by name, of the block or of the technology
proc find_via {name} {
  set via [[ord::get_db_block] findVia $name]
  if {$via eq "NULL"} {
    set via [[ord::get_db_tech] findVia $name]
  }
  if {$via eq "NULL"} {
    error "metal eco: no via $name"
  }
  return $via
}


# Boxes of a wire shape as {layer x_low y_low x_high y_high}, a via's on
# each of its layers
proc shape_boxes {shape} {
  if {[lindex $shape 0] ne "via"} {
    return [list $shape]
  }
  lassign $shape - name x y
  set boxes {}
  foreach box [[find_via $name] getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# Whether two box lists touch on a layer
proc boxes_touch {first second} {
  foreach box $first {
    lassign $box layer x_low y_low x_high y_high
    foreach other $second {
      lassign $other other_layer other_x_low other_y_low other_x_high other_y_high
      if {$layer eq $other_layer && $x_low <= $other_x_high && $other_x_low <= $x_high \
        && $y_low <= $other_y_high && $other_y_low <= $y_high} {
        return 1
      }
    }
  }
  return 0
}

# Count the connected pieces of a net's pins and wiring
proc net_pieces {net} {
  set nodes {}
  foreach iterm [$net getITerms] {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [odb::Rect_xMin $rect] [odb::Rect_yMin $rect] [odb::Rect_xMax $rect] [odb::Rect_yMax $rect]]
    }
    lappend nodes $boxes
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend nodes $boxes
  }
  if {[$net getWire] ne "NULL"} {
    foreach shape [wire_shapes [$net getWire]] {
      lappend nodes [shape_boxes $shape]
    }
  }

  # Join touching nodes
  set count [llength $nodes]
  set parent {}
  for {set i 0} {$i < $count} {incr i} {
    lappend parent $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[boxes_touch [lindex $nodes $i] [lindex $nodes $j]]} {
        set root_i [find_root $parent $i]
        set root_j [find_root $parent $j]
        if {$root_i != $root_j} {
          lset parent $root_i $root_j
        }
      }
    }
  }
  set roots {}
  for {set i 0} {$i < $count} {incr i} {
    lappend roots [find_root $parent $i]
  }
  return [llength [lsort -unique $roots]]
}

proc find_root {parent i} {
  while {[lindex $parent $i] != $i} {
    set i [lindex $parent $i]
  }
  return $i
}
