# Metal-only ECO: routing of the edited nets in a scratch block
source flow/mannar_rvd/setup.tcl
source flow/mannar_rvd/backend.tcl
source flow/metal_eco_lib.tcl

# Read the edited design from its DEF, because turning nets special in a
# block read from the database crashes
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $build_dir/metal_eco_edit.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set edited {}
set stream [open $build_dir/reports/metal_eco_nets.txt]
while {[gets $stream name] >= 0} {
  if {[$block findNet $name] eq "NULL"} {
    error "metal eco: no net $name in the edited DEF"
  }
  lappend edited $name
}
close $stream
puts "metal eco: routing [llength $edited] nets"

# Window around the edited nets, from the edit
set stream [open $build_dir/reports/metal_eco_window.txt]
set window [lmap value [string trim [read $stream]] {expr {round($value * $dbu)}}]
close $stream
set die [$block getDieArea]
puts "metal eco: window [lmap value $window {format %.3f [expr {$value / double($dbu)}]}] um"

# Whether a box touches the window
proc overlaps {box window} {
  lassign $box x_low y_low x_high y_high
  lassign $window window_x_low window_y_low window_x_high window_y_high
  expr {$x_low <= $window_x_high && $x_high >= $window_x_low && $y_low <= $window_y_high && $y_high >= $window_y_low}
}

# Hold every other net near the window as special wiring, and drop the rest
set held 0
set held_boxes 0
set dropped 0
foreach net [$block getNets] {
  set name [$net getName]
  if {$name in $edited || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  set shapes {}
  if {$wire ne "NULL"} {
    set shapes [wire_shapes $wire]
  }
  set near 0
  if {[llength $shapes] && [overlaps [shapes_box $shapes] $window]} {
    set near 1
  }
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $window]} {
      set near 1
    }
  }
  if {!$near} {
    odb::dbNet_destroy $net
    incr dropped
    continue
  }
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via_name x y
        odb::dbSBox_create $swire [find_via $via_name] $x $y NONE
      } else {
        lassign $shape layer_name x_low y_low x_high y_high
        odb::dbSBox_create $swire [$tech findLayer $layer_name] $x_low $y_low $x_high $y_high NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held

  # Copy the held metal as obstructions too. The router checks corner-to-corner
  # spacing against the corners of obstructions but not of special wires, and
  # in run eco-1 it broke that rule on M2 and M3 next to held wiring.
  foreach shape $shapes {
    foreach box [shape_boxes $shape] {
      lassign $box layer_name x_low y_low x_high y_high
      set layer [$tech findLayer $layer_name]
      if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer $x_low $y_low $x_high $y_high
        incr held_boxes
      }
    }
  }
}
puts "metal eco: $held nets held as special wiring, $dropped dropped"
puts "metal eco: $held_boxes metal boxes of held wiring copied as obstructions"

# Drop the cells outside the window
set removed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $window]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "metal eco: [llength [$block getInsts]] cells kept, $removed dropped"

# Block every routing layer outside the window, so that no route leaves it
lassign $window window_x_low window_y_low window_x_high window_y_high
set outside [list \
  [list [$die xMin] [$die yMin] [$die xMax] $window_y_low] \
  [list [$die xMin] $window_y_high [$die xMax] [$die yMax]] \
  [list [$die xMin] $window_y_low $window_x_low $window_y_high] \
  [list $window_x_high $window_y_low [$die xMax] $window_y_high]]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  foreach box $outside {
    lassign $box x_low y_low x_high y_high
    if {$x_high > $x_low && $y_high > $y_low} {
      odb::dbObstruction_create $block [$tech findLayer $layer_name] $x_low $y_low $x_high $y_high
    }
  }
}

# Keep the routes off the places where an earlier round left a rule marker
set keepouts 0
set stream [open $build_dir/reports/metal_eco_keepouts.txt]
foreach line [split [string trim [read $stream]] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line layer_name x_low y_low x_high y_high
  odb::dbObstruction_create $block [$tech findLayer $layer_name] [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
  incr keepouts
}
close $stream
puts "metal eco: $keepouts keepouts from earlier rounds"

# Route the edited nets
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose
detailed_route -output_drc $build_dir/reports/metal_eco_drc.rpt -droute_end_iter 12 -verbose 1

# Count what the router left. The obstructions stand for merged wiring as
# separate boxes, so the router can see a fault that the wiring lacks: the
# rule check of the spliced database, against the base, decides.
set violations 0
if {[file exists $build_dir/reports/metal_eco_drc.rpt]} {
  set stream [open $build_dir/reports/metal_eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $stream]]
  close $stream
}
puts "metal eco: router violations in the scratch block: $violations"

# Write each edited net's wiring as the router encoded it, with the
# definition of every block via that it uses
set routes {}
set vias {}
foreach name $edited {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "metal eco: net $name was not routed"
    }
    lappend routes [list net $name]
    continue
  }
  lappend routes [list net $name]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      lappend routes [list path [[$decoder getLayer] getName] [$decoder getWireType]]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend routes [list point {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend routes [list point {*}[$decoder getPoint_ext]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend routes [list tech_via [[$decoder getTechVia] getName]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      lappend routes [list via [$via getName]]
      if {![dict exists $vias [$via getName]]} {
        set boxes {}
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict set vias [$via getName] $boxes
      }
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lappend routes [list rect {*}[wire_rect $wire [$decoder getJunctionId]]]
    } elseif {$op != $odb::dbWireDecoder_ITERM && $op != $odb::dbWireDecoder_BTERM} {
      error "metal eco: wire opcode $op on $name is not handled"
    }
  }
}
write_def $build_dir/metal_eco_scratch.def
set stream [open $build_dir/reports/metal_eco_routes.txt w]
dict for {name boxes} $vias {
  puts $stream [list block_via $name $boxes]
}
foreach line $routes {
  puts $stream $line
}
close $stream
puts "metal eco: wrote $build_dir/reports/metal_eco_routes.txt"
