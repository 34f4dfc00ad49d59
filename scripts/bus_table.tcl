# Long bus table

source flow/mannar_rvd/setup.tcl

# Inputs
set database build/flow/6_final.odb
if {[info exists ::env(BUS_TABLE_ODB)]} {
  set database $::env(BUS_TABLE_ODB)
}
set spef build/flow/6_final.ss.spef
if {[info exists ::env(BUS_TABLE_SPEF)]} {
  set spef $::env(BUS_TABLE_SPEF)
}
set sdc constraints/func.sdc
if {[file exists $flow_sdc]} {
  set sdc $flow_sdc
}
if {[info exists ::env(BUS_TABLE_SDC)]} {
  set sdc $::env(BUS_TABLE_SDC)
}
set placed [expr {[info exists ::env(BUS_TABLE_PLACED)] && $::env(BUS_TABLE_PLACED) eq "1"}]
set table_file build/own_checks/bus_table/bus_table.rst
if {[info exists ::env(BUS_TABLE_RST)]} {
  set table_file $::env(BUS_TABLE_RST)
}
set run ""
if {[info exists ::env(BUS_TABLE_RUN)]} {
  set run $::env(BUS_TABLE_RUN)
}

# Limits of the trace between two register ranks, and the most capture pins
# that a data bit reaches in one unit
set max_stations 3
set max_logic_levels 3
set data_fanout 2

# Buses of the plan, each from the registers that launch it to the registers
# or memory pins that take it in every receiving unit: a label, a pattern, a
# pattern of exceptions and a macro master. Names are those of the RTL, as
# instances or as the nets that the registers drive. A register named after
# the receiving unit's input port is a station in front of that unit.
set lanes {0 1 2 3}
set lane_units {}
set mosaic_units {}
set weight_memories {}
foreach lane $lanes {
  lappend lane_units [list "lane $lane" [string map [list LANE $lane] {^g_lane\[LANE\]\.u_lane\.}] \
    [string map [list LANE $lane] {^g_lane\[LANE\]\.u_lane\.bs_}] {}]
  lappend mosaic_units [list "mosaic $lane" [string map [list LANE $lane] {^g_lane\[LANE\]\.u_mosaic\.}] \
    [string map [list LANE $lane] {^g_lane\[LANE\]\.u_mosaic\.rs_}] {}]
  lappend weight_memories [list "lane $lane" \
    [string map [list LANE $lane] {^g_lane\[LANE\]\.u_lane\.u_dequant\.u_ram\.u_macro$}] {} fakeram7_64x28]
}
set buses {}
lappend buses [list bitstream dispatch {^(u_dispatch\.bs_|dispatch_bs_|u_station_bs(_valid)?\.d)} \
  "lanes 0 to 3" $lane_units]
foreach lane $lanes {
  lappend buses [list "coefficients $lane" "lane $lane" \
    [string map [list LANE $lane] {^g_lane\[LANE\]\.(u_lane\.(u_coef\.)?cb_(valid|data)|u_station_cb_(valid|data)\.d)}] \
    transform [list [list transform {^u_idct\.} {^u_idct\.cb_} {}]]]
}
lappend buses [list result transform {^(u_idct\.rs_|idct_rs_|u_station_rs(_valid)?\.d)} \
  "mosaic units 0 to 3" $mosaic_units]
foreach lane $lanes {
  lappend buses [list "pixels $lane" "mosaic $lane" \
    [string map [list LANE $lane] {^g_lane\[LANE\]\.(u_mosaic\.px_(valid|data)|u_station_px_(valid|data)\.d)}] \
    output [list [list output {^u_output\.} {^u_output\.px_} {}]]]
}

# The weight registers of the lanes are equal, and synthesis merges them, so
# the weight bus is followed to the weight memories themselves.
lappend buses [list "weight write" "core control" {^(u_core_ctrl\.wt_|ctrl_wt_|u_station_wt_(strobe|fields)\.d)} \
  "weight memories" $weight_memories]

# Stop with a reason
proc stop {reason} {
  puts "BUS TABLE FAIL: $reason"
  exit 1
}

# Read the database
if {$run eq ""} {
  stop "BUS_TABLE_RUN does not name the run of the database"
}
puts "bus_table: database $database of run $run"
if {![file exists $database]} {
  stop "$database does not exist"
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set outline_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set min_length [expr {$outline_width / 3.0}]
puts [format "bus_table: outline %.3f um wide, so a bus is listed when a data bit runs %.1f um or more to its farthest sink" \
  $outline_width $min_length]

# Map the routing layers
set routing_layers [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set routing_layers [$layer getNumber] [$layer getName]
  }
}

# Check that the database is routed
if {!$placed} {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {!$routed} {
    stop "no net of $database has routed wires, so it is not routed (BUS_TABLE_PLACED=1 takes a placed database)"
  }
  puts "bus_table: $routed of [llength [$block getNets]] nets routed"
}

# Read the slow corner's Liberty
set lib_dir $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl
foreach tag $vt_tags {
  foreach group $lib_groups {
    set name [string map [list {{VT}} [dict get $vt_names $tag] {{C}} SS] $group]
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_$name.lib $lib_dir/asap7sc7p5t_$name.lib.gz]
    if {[llength $files] != 1} {
      stop "no single Liberty file for $name"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
puts "bus_table: Liberty of the SS corner, macros from their typical views"

# Read the constraints, with propagated clocks once the tree is built
if {!$placed} {
  set ::clock_tree_built 1
}
puts "bus_table: constraints $sdc"
if {![file exists $sdc]} {
  stop "$sdc does not exist"
}
read_sdc $sdc

# Get parasitics
if {$placed} {
  puts "bus_table: placed database, so lengths are Manhattan estimates, layers are unknown and slack uses placement parasitics"
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} elseif {[file exists $spef]} {
  puts "bus_table: parasitics from $spef"
  read_spef $spef
} else {
  puts "bus_table: no $spef, so parasitics are extracted from the routing"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}

# Give an instance's name without escapes
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Decide what a load pin is: a register's data input, a macro input, a cell to
# pass through, or something that ends the trace
proc load_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set cell [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^(SDF|DFF)} $cell]} {
    return [expr {$pin eq "D" ? "register" : "stop"}]
  }
  if {[regexp {^(ICG|DHL|DLL)} $cell]} {
    return stop
  }
  if {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
    return buffer
  }
  return logic
}

# Follow one register's outputs through buffers and at most max_logic_levels
# gates to the registers and macro pins that they reach. Each result is the
# load pin and the nets and load pins on the way.
proc trace_from {inst} {
  global max_logic_levels
  set found {}
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [list [$iterm getNet] 0 {} {}]
    }
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net levels nets pins
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    lappend nets $net
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set kind [load_kind $load]
      if {$kind eq "register" || $kind eq "macro"} {
        lappend found [list $load $nets [concat $pins [list $load]]]
      } elseif {$kind eq "buffer" || ($kind eq "logic" && $levels < $max_logic_levels)} {
        set next_levels [expr {$kind eq "logic" ? $levels + 1 : $levels}]
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $next_levels $nets [concat $pins [list $load]]]
          }
        }
      }
    }
  }
  return $found
}

# Measure a net's routed length on each layer
proc net_lengths {net} {
  global placed routing_layers dbu
  if {$placed} {
    return {}
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    stop "net [$net getName] has no routed wire, so the database is not routed (BUS_TABLE_PLACED=1 takes a placed one)"
  }
  set lengths {}
  set number 0
  foreach length [drt::route_layer_lengths $wire] {
    if {$length > 0 && [dict exists $routing_layers $number]} {
      dict set lengths [dict get $routing_layers $number] [expr {$length / double($dbu)}]
    }
    incr number
  }
  return $lengths
}

# Give the routing levels of a pin's shapes
proc pin_levels {iterm} {
  set levels {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend levels [$layer getRoutingLevel]
      }
    }
  }
  return [lsort -unique -integer $levels]
}

# Join two points of a wire graph both ways
proc add_edge {graph_name from to weight} {
  upvar $graph_name graph
  dict lappend graph $from [list $to $weight]
  dict lappend graph $to [list $from $weight]
}

# Measure the wire from a net's driver pin to each of its load pins in um,
# along the routed wires, or as the Manhattan distance in a placed database
set wire_decoder [odb::dbWireDecoder]
proc load_distances {net} {
  global placed dbu wire_decoder
  set name [$net getName]
  if {$placed} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getAvgXY]
      }
    }
    if {$driver eq ""} {
      stop "net $name has no driver pin"
    }
    lassign $driver ok driver_x driver_y
    set result [dict create]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        dict set result $iterm [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
      }
    }
    return $result
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    stop "net $name has no routed wire, so the database is not routed (BUS_TABLE_PLACED=1 takes a placed one)"
  }

  # Decode the wire into points, segments and vias. The router writes every
  # segment and via as a path of its own, so they are joined by position.
  set graph [dict create]
  set segments {}
  set points [dict create]
  set junctions [dict create]
  set previous ""
  $wire_decoder begin $wire
  while {1} {
    set opcode [$wire_decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $::odb::dbWireDecoder_PATH} {
      set previous ""
    } elseif {$opcode in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      lassign [dict get $junctions [$wire_decoder getJunctionValue]] x y
      set previous [list $x $y [[$wire_decoder getLayer] getRoutingLevel]]
      dict set points $previous 1
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$wire_decoder getPoint] x y
      set point [list $x $y [[$wire_decoder getLayer] getRoutingLevel]]
      dict set points $point 1
      if {$previous ne "" && $previous ne $point} {
        lappend segments [list $previous $point]
      }
      set previous $point
      dict set junctions [$wire_decoder getJunctionId] [list $x $y]
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      lassign [$wire_decoder getPoint] x y
      if {$opcode == $::odb::dbWireDecoder_VIA} {
        set via [$wire_decoder getVia]
      } else {
        set via [$wire_decoder getTechVia]
      }
      set bottom [list $x $y [[$via getBottomLayer] getRoutingLevel]]
      set top [list $x $y [[$via getTopLayer] getRoutingLevel]]
      dict set points $bottom 1
      dict set points $top 1
      add_edge graph $bottom $top 0
      set previous [list $x $y [[$wire_decoder getLayer] getRoutingLevel]]
      dict set points $previous 1
      dict set junctions [$wire_decoder getJunctionId] [list $x $y]
    }
  }

  # Split each segment at every point on it, so that branches join
  set points [dict keys $points]
  foreach segment $segments {
    lassign $segment from to
    lassign $from from_x from_y level
    lassign $to to_x to_y
    set on {}
    foreach point $points {
      lassign $point x y point_level
      if {$point_level == $level && $x >= min($from_x, $to_x) && $x <= max($from_x, $to_x) &&
          $y >= min($from_y, $to_y) && $y <= max($from_y, $to_y)} {
        lappend on [list [expr {abs($x - $from_x) + abs($y - $from_y)}] $point]
      }
    }
    set on [lsort -integer -index 0 [lsort -unique $on]]
    for {set index 1} {$index < [llength $on]} {incr index} {
      lassign [lindex $on [expr {$index - 1}]] near_offset near
      lassign [lindex $on $index] far_offset far
      add_edge graph $near $far [expr {$far_offset - $near_offset}]
    }
  }

  # Join each pin to the wire points on its shapes
  set margin [expr {round(0.05 * $dbu)}]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set levels [pin_levels $iterm]
    set pin [list pin [$iterm getId]]
    set joined 0
    foreach point $points {
      lassign $point x y level
      if {$level in $levels && $x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin &&
          $y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin} {
        add_edge graph $pin $point 0
        incr joined
      }
    }
    if {!$joined} {
      stop "no routed wire of net $name reaches pin [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
    }
    if {[$iterm isOutputSignal]} {
      set driver $pin
    } else {
      lappend loads $iterm $pin
    }
  }
  if {$driver eq ""} {
    stop "net $name has no driver pin"
  }

  # Find the shortest wire from the driver to every point
  set distance [dict create $driver 0]
  set done [dict create]
  set open [list $driver]
  while {[llength $open]} {
    set nearest [lindex $open 0]
    foreach node $open {
      if {[dict get $distance $node] < [dict get $distance $nearest]} {
        set nearest $node
      }
    }
    set open [lsearch -all -inline -not -exact $open $nearest]
    dict set done $nearest 1
    foreach edge [dict get $graph $nearest] {
      lassign $edge next weight
      if {[dict exists $done $next]} {
        continue
      }
      set candidate [expr {[dict get $distance $nearest] + $weight}]
      if {![dict exists $distance $next]} {
        lappend open $next
        dict set distance $next $candidate
      } elseif {$candidate < [dict get $distance $next]} {
        dict set distance $next $candidate
      }
    }
  }
  set result [dict create]
  foreach {iterm pin} $loads {
    if {![dict exists $distance $pin]} {
      stop "the routed wire of net $name does not connect its driver to [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
    }
    dict set result $iterm [expr {[dict get $distance $pin] / double($dbu)}]
  }
  return $result
}

# Give the wire from a net's driver to one load pin, measuring each net once
set net_distances [dict create]
proc load_distance {net iterm} {
  global net_distances
  if {![dict exists $net_distances $net]} {
    dict set net_distances $net [load_distances $net]
  }
  return [dict get $net_distances $net $iterm]
}

# Give the mean position of a list of load pins in um
proc centre_of {pins} {
  global dbu
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $pins]
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# Collect the registers
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
puts "bus_table: [llength $registers] registers"

# Measure each bus from its launching registers
set rows {}
set hop_rows {}
set net_length [dict create]
foreach bus $buses {
  lassign $bus name from source_pattern to groups
  set sources {}
  foreach inst $registers {
    if {[regexp $source_pattern [plain_name $inst]]} {
      lappend sources $inst
    }
  }
  if {![llength $sources]} {
    stop "bus '$name' matches no register of $from ($source_pattern)"
  }

  # Trace each bit rank by rank until it reaches every receiving unit
  set bits 0
  set lost {}
  set station_counts {}
  set bit_records {}
  set bus_nets [dict create]
  set bus_pins [dict create]
  set source_pins {}
  set group_pins [dict create]
  foreach source $sources {
    set rank_of [dict create $source 0]
    set parent [dict create]
    set frontier [list $source]
    set arrivals {}
    set reached {}
    for {set rank 0} {$rank <= $max_stations && [llength $frontier] && [llength $reached] < [llength $groups]} {incr rank} {
      set next {}
      set new_groups {}
      foreach inst $frontier {
        foreach hit [trace_from $inst] {
          lassign $hit load nets pins
          set target [$load getInst]
          set target_name [plain_name $target]
          set group_hit -1
          set group_index 0
          foreach group $groups {
            lassign $group label pattern except macro
            if {[regexp $pattern $target_name] && ($except eq "" || ![regexp $except $target_name]) &&
                ($macro eq "" || [[$target getMaster] getName] eq $macro)} {
              set group_hit $group_index
            }
            incr group_index
          }
          if {$group_hit >= 0} {
            if {$group_hit ni $reached} {
              lappend arrivals [list $group_hit $load $inst $nets $pins $rank]
              lappend new_groups $group_hit
            }
          } elseif {[regexp {^(SDF|DFF)} [[$target getMaster] getName]] && ![dict exists $rank_of $target] &&
                    ![regexp $source_pattern $target_name]} {
            dict set rank_of $target [expr {$rank + 1}]
            dict set parent $target [list $inst $nets $pins]
            lappend next $target
          }
        }
      }
      set reached [lsort -unique [concat $reached $new_groups]]
      set frontier $next
    }
    if {![llength $arrivals]} {
      lappend lost [plain_name $source]
      continue
    }
    incr bits
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend source_pins $iterm
        break
      }
    }

    # Follow the bit back from each arrival to the source, and measure the
    # wire of each hop from its launching register to that capture pin
    set bit_hops [dict create]
    set longest_path 0.0
    set fanout [dict create]
    foreach arrival $arrivals {
      lassign $arrival group_hit load inst nets pins rank
      lappend station_counts $rank
      dict lappend group_pins $group_hit $load
      dict incr fanout $group_hit
      set hop $rank
      set path 0.0
      while {1} {
        set length 0.0
        foreach net $nets pin $pins {
          dict set bus_nets $net 1
          dict set bus_pins $pin 1
          set length [expr {$length + [load_distance $net $pin]}]
        }
        if {![dict exists $bit_hops $hop] || $length > [dict get $bit_hops $hop]} {
          dict set bit_hops $hop $length
        }
        set path [expr {$path + $length}]
        if {$inst eq $source} {
          break
        }
        lassign [dict get $parent $inst] inst nets pins
        incr hop -1
      }
      if {$path > $longest_path} {
        set longest_path $path
      }
    }
    set kind [expr {[tcl::mathfunc::max {*}[dict values $fanout]] <= $data_fanout ? "data" : "control"}]
    lappend bit_records [list $kind $longest_path $bit_hops]
  }
  if {!$bits} {
    stop "bus '$name' has no path from $from to $to within $max_stations stations"
  }
  set missing {}
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {![dict exists $group_pins $index]} {
      lappend missing [lindex [lindex $groups $index] 0]
    }
  }
  if {[llength $missing]} {
    stop "bus '$name' reaches no register of [join $missing {, }]"
  }

  # Measure the span from the launching registers to the farthest receiving unit
  lassign [centre_of $source_pins] source_x source_y
  set span 0.0
  foreach group_index [dict keys $group_pins] {
    lassign [centre_of [dict get $group_pins $group_index]] x y
    set distance [expr {abs($x - $source_x) + abs($y - $source_y)}]
    if {$distance > $span} {
      set span $distance
    }
  }

  # Sum the layers over the bus's nets and take the two longest
  set layer_totals [dict create]
  foreach net [dict keys $bus_nets] {
    if {![dict exists $net_length $net]} {
      dict set net_length $net [net_lengths $net]
    }
    foreach {layer value} [dict get $net_length $net] {
      if {![dict exists $layer_totals $layer]} {
        dict set layer_totals $layer 0.0
      }
      dict set layer_totals $layer [expr {[dict get $layer_totals $layer] + $value}]
    }
  }
  set layer_pair "(not routed)"
  if {!$placed && [dict size $layer_totals]} {
    set ordered [lsort -real -decreasing -stride 2 -index 1 $layer_totals]
    set all_layers [tcl::mathop::+ {*}[dict values $layer_totals]]
    set pair_length [expr {[lindex $ordered 1] + ([llength $ordered] > 2 ? [lindex $ordered 3] : 0.0)}]
    set pair_names [lsort [lrange [dict keys $ordered] 0 1]]
    set layer_pair [format "%s (%.0f%%)" [join $pair_names /] [expr {100.0 * $pair_length / $all_layers}]]
  }

  # Take the worst setup slack at the load pins on the bus's paths
  set worst ""
  foreach iterm [dict keys $bus_pins] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e29 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  set worst_text [expr {$worst eq "" ? "unconstrained" : [format %.0f $worst]}]

  # Summarize the lengths of the data bits, those that reach at most two
  # capture pins in each receiving unit. A control bit (valid, lane select)
  # reaches every capture register of its unit, so its tree says little about
  # the distance.
  set data_bits [llength [lsearch -all -index 0 $bit_records data]]
  set kind [expr {$data_bits ? "data" : "control"}]
  set bit_lengths {}
  set hop_lengths [dict create]
  foreach record [lsearch -all -inline -index 0 $bit_records $kind] {
    lassign $record record_kind length bit_hops
    lappend bit_lengths $length
    dict for {hop hop_length} $bit_hops {
      dict lappend hop_lengths $hop $hop_length
    }
  }
  set lengths [lsort -real $bit_lengths]
  set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
  set longest_hop 0.0
  foreach hop [lsort -integer [dict keys $hop_lengths]] {
    set values [lsort -real [dict get $hop_lengths $hop]]
    set hop_mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    if {[lindex $values end] > $longest_hop} {
      set longest_hop [lindex $values end]
    }
    set hop_from [expr {$hop == 0 ? $from : "station $hop"}]
    set hop_to [expr {$hop == [lindex [lsort -integer $station_counts] end] ? $to : "station [expr {$hop + 1}]"}]
    lappend hop_rows [list $name "$hop_from to $hop_to" [llength $values] \
      [format "%.0f / %.0f / %.0f" [lindex $values 0] $hop_mean [lindex $values end]]]
  }
  set counts [lsort -integer -unique $station_counts]
  set station_text [expr {[llength $counts] == 1 ? $counts : "[lindex $counts 0] to [lindex $counts end]"}]
  set reaching 0
  foreach length $lengths {
    if {$length >= $min_length} {
      incr reaching
    }
  }
  puts [format "bus_table: %-14s %3d bits (%d data), %s station(s), span %3.0f um, %s bits %.1f / %.1f / %.1f um, %d reach %.1f um, worst slack %s ps" \
    $name $bits $data_bits $station_text $span $kind [lindex $lengths 0] $mean [lindex $lengths end] $reaching $min_length $worst_text]
  if {[llength $lost]} {
    puts "bus_table: $name: [llength $lost] launching registers reach no receiving unit, such as [lindex $lost 0]"
  }
  if {[lindex $lengths end] < $min_length} {
    puts [format "bus_table: %s: no %s bit reaches %.1f um, so it is left out" $name $kind $min_length]
    continue
  }
  lappend rows [list $name $from $to "$bits ($data_bits data)" $station_text $layer_pair [format %.0f $span] \
    [format "%.0f / %.0f / %.0f" [lindex $lengths 0] $mean [lindex $lengths end]] \
    [format %.0f $longest_hop] $worst_text]
}

# Write a reStructuredText simple table
proc rst_table {headings rows} {
  set widths {}
  foreach heading $headings {
    lappend widths [string length $heading]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      if {[string length $cell] > [lindex $widths $index]} {
        lset widths $index [string length $cell]
      }
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  lappend lines [string trimright [join [lmap heading $headings width $widths {format "%-*s" $width $heading}] "  "]]
  lappend lines $rule
  foreach row $rows {
    lappend lines [string trimright [join [lmap cell $row width $widths {format "%-*s" $width $cell}] "  "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

# Wrap a paragraph at 78 columns
proc wrap {text} {
  set lines {}
  set line ""
  foreach word [split $text " "] {
    if {$line ne "" && [string length "$line $word"] > 78} {
      lappend lines $line
      set line $word
    } elseif {$line eq ""} {
      set line $word
    } else {
      append line " $word"
    }
  }
  lappend lines $line
  return [join $lines \n]
}

# Write the document
set measure [expr {$placed ? "Estimated" : "Routed"}]
set length_heading "$measure to farthest sink (um)"
set table [rst_table [list Bus From To Bits Stations Layers "Span (um)" "$length_heading min / mean / max" \
  "Longest hop (um)" "Worst SS slack (ps)"] $rows]
set hop_table [rst_table [list Bus Hop Bits "$length_heading min / mean / max"] $hop_rows]
set state [expr {$placed ? "placed" : "routed"}]
set introduction "The long buses of Mannar-RVD as $state in run $run, for chip integration and\
  review. ``scripts/bus_table.tcl`` writes this file from the $state database and its slow-corner\
  parasitics, and ``make bus-table-doc`` writes it here. ``make signoff`` builds the table again\
  from the signed-off database, and sign-off's rebuilt check fails when it differs from this file."
set rule [format "A bus is listed when one of its data bits runs at least a third of the\
  outline's width (%.3f um / 3 = %.1f um) of wire from its launching register to its farthest\
  capture pin, counted hop by hop through the stations." $outline_width $min_length]
if {$placed} {
  append rule " The database is not routed, so each hop is estimated as the Manhattan distance\
    from the driver pin to the load pin of each of its nets, and the layers are unknown."
} else {
  append rule " Each hop is measured along the routed wires of its nets, from the driver pin to\
    the load pin."
}
append rule " The lengths are the least, mean and greatest over the bus's data bits. Control\
  bits (valid, lane number) are left out, because each reaches every capture register of its\
  unit. A station is a flop rank between the two units. The span is the distance from the\
  launching registers to the centre of the capture pins in the farthest receiving unit, and the\
  layers are the two that carry most of the bus's wire. Slack is the worst setup slack at SS of\
  any path through the bus's nets in the flow's constraints, which leave the test controls\
  bounded rather than held. The memories' timing is typical only, so the slacks of paths into\
  the weight memories are estimates."
set hop_text "Each hop of every bus of the plan, listed or not, with the wire from the hop's\
  launching register to its farthest capture pin for each data bit."
set document [join [list "=========" "Bus table" "=========" "" [wrap $introduction] "" [wrap $rule] "" \
  $table "" "Hops" "====" "" [wrap $hop_text] "" $hop_table] \n]
puts ""
puts $table
puts ""
puts $hop_table
puts ""
file mkdir [file dirname $table_file]
set stream [open $table_file w]
puts $stream $document
close $stream
puts "bus_table: written to $table_file"
puts [format "BUS TABLE PASS: %d of %d buses have a data bit of %.1f um or more%s" [llength $rows] [llength $buses] \
  $min_length [expr {$placed ? ", from placement estimates" : ""}]]
exit 0
