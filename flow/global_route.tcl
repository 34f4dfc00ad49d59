# Global routing stage
source flow/mannar_rvd/setup.tcl
source flow/lib.tcl
source flow/mannar_rvd/backend.tcl

load_stage 5_cts
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_dont_use $dont_use

# Route signals on M2 to M7, clocks on M4 to M7, with each layer's share of
# tracks held back as the congestion report of the first trial asked
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/6_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 6_grt_first

# Check antennas, and repair any that the kit's rules find
utl::teeStringBegin
check_antennas
set antenna_report [utl::teeStringEnd]
if {![regexp {Found 0 net violations} $antenna_report]} {
  repair_antennas -iterations 5
  check_antennas
}

# Repair what the routed estimate misses, and route the changes. Slew is
# repaired here with a wider margin than before routing, since extraction
# reads more capacitance than the estimate on long nets.
global_route -start_incremental
repair_design -slew_margin $routed_slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_percent
repair_hold $hold_margin

# Give a hold cell to each endpoint still under the routed margin, unless its
# two clocks share one leaf net. A scan link within one leaf has no skew for
# routing to move, and the routed margin on its 12,000 links would cost a
# cell each (11,635 endpoints under it at the first try). One round on the
# routed estimate, since a cell gives 38 ps at the fast corner and the
# endpoints already meet the tree's margin, and only where setup has room
# for the cell's delay at the slow corner. Rounds on placement estimates put
# a cell on a transform path that then missed setup by 44 ps. The room is
# twice the cell's 107 ps there.
set routed_hold_setup_room 200
set ends {}
foreach path [find_timing_paths -path_delay min -slack_max $routed_hold_margin -group_path_count 100000 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  if {![get_property $end is_port]} {
    lappend ends [list [get_full_name $end] [get_full_name $start] [get_property $start is_port]]
  }
}
set pins {}
foreach item $ends {
  lassign $item end_name start_name start_is_port
  set capture [[sta::sta_to_db_pin [get_pins $end_name]] getInst]
  if {!$start_is_port} {
    set launch [[sta::sta_to_db_pin [get_pins $start_name]] getInst]
    set launch_clock [$launch findITerm CLK]
    set capture_clock [$capture findITerm CLK]
    if {$launch_clock ne "NULL" && $capture_clock ne "NULL" && [$launch_clock getNet] ne "NULL" && [$capture_clock getNet] ne "NULL"
        && [[$launch_clock getNet] getName] eq [[$capture_clock getNet] getName]} {
      continue
    }
  }
  set setup [get_property [get_pins $end_name] slack_max]
  if {[string is double -strict $setup] && $setup > $routed_hold_setup_room} {
    lappend pins $end_name
  }
}
puts "routed hold: [llength $ends] endpoints under $routed_hold_margin ps, [llength $pins] off a shared leaf with room for a cell"
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set routed_count 0
unset_dont_use $hold_cells
foreach name $pins {
  lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
  insert_buffer -buffer_cell $hold_mend_buffer -load_pins [get_pins $name] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name hold_routed_$routed_count -net_name hold_routed_net_$routed_count
  incr routed_count
}
set_dont_use $hold_cells
puts "routed hold: inserted $routed_count cells"
detailed_placement

# Move a routed hold cell that legalization left out of the spare clusters'
# reach to its driver. A cell inserted at a memory's pin is legalized beside
# the macro, where no other logic lies, and a metal-only ECO could not reach
# it from a spare cluster. The driver lies among the logic that the clusters
# were planned for, and a hold cell's delay does not depend on its place.
source flow/mannar_rvd/spares.tcl
set block [ord::get_db_block]
set cluster_boxes {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $cluster_boxes $cluster]} {
    lassign [dict get $cluster_boxes $cluster] x0 y0 x1 y1
    dict set cluster_boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set cluster_boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc spare_distance {inst} {
  global cluster_boxes dbu
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set best Inf
  dict for {cluster corners} $cluster_boxes {
    lassign $corners x0 y0 x1 y1
    set best [expr {min($best, abs($x - ($x0 + $x1) / 2.0) + abs($y - ($y0 + $y1) / 2.0))}]
  }
  return [expr {$best / $dbu}]
}
set routed_cells {}
foreach inst [$block getInsts] {
  if {[string match hold_routed_* [$inst getName]]} {
    lappend routed_cells $inst
  }
}
set moved 0
foreach inst $routed_cells {
  if {[spare_distance $inst] <= $spare_reach - 2.0} {
    continue
  }
  set driver ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getLocation] x y
  puts [format "routed hold: %s %.1f um from a spare cluster, moved to its driver %s" [$inst getName] [spare_distance $inst] [$driver getName]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
if {$moved > 0} {
  detailed_placement
}
set farthest 0.0
foreach inst $routed_cells {
  set farthest [expr {max($farthest, [spare_distance $inst])}]
}
puts [format "routed hold: %d cells moved to their drivers, the farthest now %.1f um from a spare cluster" $moved $farthest]
check_placement -verbose
# Leave any overflow that the update cannot clear to the detailed router,
# whose own check then judges it
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/6_grt_congestion_incremental.rpt
estimate_parasitics -global_routing
global_connect

# Reports
report_stage 6_grt
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1 > $build_dir/reports/6_grt_setup_path.txt
report_checks -path_delay min -corner ff -digits 1 > $build_dir/reports/6_grt_hold_path.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/6_grt_electrical.txt
save_stage 6_grt
write_guides $build_dir/6_grt.guide
