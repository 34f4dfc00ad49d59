# Metal-only ECO: splice of the routed nets into the edited database
source flow/mannar_rvd/setup.tcl
source flow/metal_eco_lib.tcl

read_db $build_dir/metal_eco_edit.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the routes
set vias {}
set routes {}
set stream [open $build_dir/reports/metal_eco_routes.txt]
while {[gets $stream line] >= 0} {
  if {[lindex $line 0] eq "block_via"} {
    dict set vias [lindex $line 1] [lindex $line 2]
  } elseif {[lindex $line 0] eq "net"} {
    dict set routes [lindex $line 1] {}
    set name [lindex $line 1]
  } else {
    dict lappend routes $name $line
  }
}
close $stream

# Check the routes against the net list
set edited {}
set stream [open $build_dir/reports/metal_eco_nets.txt]
while {[gets $stream name] >= 0} {
  lappend edited $name
}
close $stream
if {[lsort [dict keys $routes]] ne [lsort $edited]} {
  error "metal eco: the routes are for [dict keys $routes], the edit changed $edited"
}

# Create the block vias that the routes use and the database lacks
dict for {name boxes} $vias {
  if {[$block findVia $name] ne "NULL"} {
    continue
  }
  set via [odb::dbVia_create $block $name]
  foreach box $boxes {
    lassign $box layer_name x_low y_low x_high y_high
    odb::dbBox_create $via [$tech findLayer $layer_name] $x_low $y_low $x_high $y_high
  }
  puts "metal eco: new block via $name"
}

# Encode each net's wiring as the router wrote it
dict for {name lines} $routes {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    error "metal eco: net $name still has a wire"
  }
  if {![llength $lines]} {
    continue
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach line $lines {
    switch [lindex $line 0] {
      path {
        $encoder newPath [$tech findLayer [lindex $line 1]] [lindex $line 2]
      }
      point {
        $encoder addPoint {*}[lrange $line 1 end]
      }
      tech_via {
        $encoder addTechVia [$tech findVia [lindex $line 1]]
      }
      via {
        $encoder addVia [$block findVia [lindex $line 1]]
      }
      rect {
        $encoder addRect {*}[lrange $line 1 end]
      }
      default {
        error "metal eco: unknown route line $line"
      }
    }
  }
  $encoder end
  puts "metal eco: spliced $name, [llength $lines] route steps"
}

# Check that each edited net's wiring joins all of its pins, and list
# its length
set open_nets 0
set dbu [$block getDbUnitsPerMicron]
set report [open $build_dir/reports/metal_eco_lengths.txt w]
puts $report [format "%-40s %5s %10s %5s %7s" net pins length_um vias pieces]
dict for {name lines} $routes {
  set net [$block findNet $name]
  set pieces [net_pieces $net]
  set length 0
  set via_count 0
  set previous {}
  foreach line $lines {
    switch [lindex $line 0] {
      path {
        set previous {}
      }
      point {
        lassign $line - x y
        if {[llength $previous]} {
          set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        }
        set previous [list $x $y]
      }
      tech_via - via {
        incr via_count
      }
    }
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  puts $report [format "%-40s %5d %10.3f %5d %7d" $name $pins [expr {$length / double($dbu)}] $via_count $pieces]
  if {$pieces > 1} {
    puts "metal eco: net $name is in $pieces pieces"
    incr open_nets
  }
}
close $report
puts [exec cat $build_dir/reports/metal_eco_lengths.txt]

# List the edited nets' metal for the picture of the ECO area (um)
set stream [open $build_dir/reports/metal_eco_shapes.txt w]
dict for {name lines} $routes {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [wire_shapes $wire] {
    foreach box [shape_boxes $shape] {
      lassign $box layer_name x_low y_low x_high y_high
      if {[[$tech findLayer $layer_name] getType] eq "ROUTING"} {
        puts $stream [list $name $layer_name {*}[lmap value [list $x_low $y_low $x_high $y_high] {expr {$value / double($dbu)}}]]
      }
    }
  }
}
close $stream
if {$open_nets} {
  error "metal eco: $open_nets edited nets are open"
}
puts "metal eco: every edited net joins its pins"

write_db $build_dir/6_eco.odb
puts "metal eco: wrote $build_dir/6_eco.odb"
