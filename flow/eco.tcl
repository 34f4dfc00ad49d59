# ECO stage on the routed database: find the drivers of slew violations
source flow/mannar_rvd/setup.tcl
source flow/lib.tcl
source flow/mannar_rvd/backend.tcl
source flow/mannar_rvd/eco.tcl

load_stage 6_route

# Time the routed layout with extracted parasitics
set ::clock_tree_built 1
read_constraints
define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_eco.spef
}

# List each pin over the ECO's slew limit at either corner, from the timer's report
set_max_transition $eco_max_slew [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators
set report [utl::teeStringEnd]
set swaps {}
foreach line [split $report "\n"] {
  if {![regexp {^\s*(\S+/\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_$eco_flavour faster
    if {$faster ne $master && [[ord::get_db] findMaster $faster] ne "NULL"} {
      dict set swaps [get_full_name $inst] $faster
    }
  }
}

# Time the swaps on the same wires, and report each pin still within the
# target of the limit, which a swap alone cannot mend
dict for {name master} $swaps {
  replace_cell [get_cells $name] $master
}
set_max_transition $eco_slew_target [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators
set remaining [utl::teeStringEnd]
set stream [open $build_dir/reports/6_eco_slew.txt w]
puts $stream "Pins over $eco_slew_target ps after the swaps, on the extracted wires of 6_route"
puts $stream $remaining
close $stream
set over [regexp -all {\(VIOLATED\)} $remaining]
puts "eco: $over pins over $eco_slew_target ps after the swaps"

# Bring the clock leaves of late port registers forward by a swap to SLVT,
# since sign-off holds each port register's arrival to the ports' mean
set port_registers {}
set pins {}
foreach path [find_timing_paths -path_delay max -corner ss -to [get_ports $eco_port_outputs] -group_path_count 100000 -endpoint_path_count 8] {
  lappend pins [get_property $path startpoint]
}
foreach path [find_timing_paths -path_delay max -corner ss -from [get_ports $eco_port_inputs] -group_path_count 100000 -endpoint_path_count 1] {
  lappend pins [get_property $path endpoint]
}
foreach pin $pins {
  if {[get_property $pin is_port]} {
    continue
  }
  set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
  if {[llength $clock_pin]} {
    dict set port_registers [get_full_name $clock_pin] [get_property $clock_pin arrival_max_rise]
  }
}
set mean [expr {[tcl::mathop::+ {*}[dict values $port_registers]] / [dict size $port_registers]}]
set leaf_swaps {}
dict for {name arrival} $port_registers {
  if {$arrival - $mean <= $eco_port_skew_target} {
    continue
  }
  set net [get_nets -of_objects [get_pins $name]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL faster
    if {[regexp {^(BUF|CKINV|INV)} $master] && $faster ne $master && [[ord::get_db] findMaster $faster] ne "NULL"} {
      dict set leaf_swaps [get_full_name $inst] $faster
    }
  }
  puts [format "eco: port register %s at %.1f ps, %.1f ps after the mean" $name $arrival [expr {$arrival - $mean}]]
}
dict for {name master} $leaf_swaps {
  replace_cell [get_cells $name] $master
  dict set swaps $name $master
}
set latest 0.0
dict for {name arrival} $port_registers {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  set latest [expr {max($latest, $arrival - $mean)}]
}
puts [format "eco: %d port registers, mean arrival %.1f ps, %d clock leaves to SLVT, then the latest %.1f ps after the mean" \
  [dict size $port_registers] $mean [dict size $leaf_swaps] $latest]

# Swap the cells on the worst hold path of each endpoint that routing left
# near the limit to the slower RVT cell of the same footprint, where setup
# has room, since nothing repairs hold after global routing. Every cell of
# the data path is taken, since one swap gives only 2 to 3 ps at the fast
# corner.
set hold_ends {}
foreach corner {ff ss} {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $eco_port_hold_target -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set on_port [expr {[get_property $end is_port] || [get_property [get_property $path startpoint] is_port]}]
    if {$on_port || [get_property $path slack] < $eco_hold_target} {
      lappend hold_ends [list $corner [get_full_name $end]]
    }
  }
}
set hold_ends [lsort -unique $hold_ends]
set drivers {}
foreach item $hold_ends {
  lassign $item corner name
  # An output port ends some of them, and get_pins finds no port
  set end [get_pins -quiet $name]
  if {$end eq ""} {
    set end [get_ports $name]
  }
  foreach path [find_timing_paths -path_delay min -corner $corner -to $end -group_path_count 1 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      lappend drivers [get_full_name $pin]
    }
  }
}
set hold_swaps {}
foreach driver_name [lsort -unique $drivers] {
  set driver [get_pins $driver_name]
  set inst [get_cells -of_objects $driver]
  set instance_name [get_full_name $inst]
  set master [get_property $inst ref_name]
  set setup [get_property $driver slack_max]
  if {[dict exists $swaps $instance_name] || ![regexp {_ASAP7_75t_L$} $master] || [regexp {^(SDF|DFF|ICG)} $master]
      || ![string is double -strict $setup] || $setup < $eco_hold_setup_room} {
    continue
  }
  regsub {_ASAP7_75t_L$} $master _ASAP7_75t_R slower
  if {[[ord::get_db] findMaster $slower] ne "NULL"} {
    dict set hold_swaps $instance_name $slower
  }
}
dict for {name master} $hold_swaps {
  replace_cell [get_cells $name] $master
  dict set swaps $name $master
}
set hold_after {}
foreach corner {ff ss} {
  lappend hold_after $corner [format %.1f [sta::worst_slack -corner $corner -min]]
}
puts "eco: [llength $hold_ends] endpoints under $eco_hold_target ps of hold, [dict size $hold_swaps] cells to RVT, then hold WNS $hold_after"

# Write the swaps for the apply session, since extraction drops the router's patches
set stream [open $build_dir/reports/6_eco_swaps.tcl w]
dict for {name master} $swaps {
  puts $stream [list $name $master]
  puts "eco: $name to $master"
}
close $stream
puts "eco: [dict size $swaps] drivers to swap"
