# Flow procedures

# Read the kit's LEF and each corner's Liberty
proc read_platform {{corners {ss ff}}} {
  global platform_dir lib_dir macro_masters vt_tags vt_names lib_groups
  source $platform_dir/liberty_suppressions.tcl
  # The kit's fast RVT view of XOR, XNOR and HA cells lacks arcs that the slow one has
  suppress_message STA 1111
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }

  define_corners {*}$corners
  foreach corner $corners {
    set code [string toupper $corner]
    foreach tag $vt_tags {
      foreach group $lib_groups {
        set name [string map [list {{VT}} [dict get $vt_names $tag] {{C}} $code] $group]
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_$name.lib
      }
    }
    # Macros have a typical view only, read at every corner
    foreach macro $macro_masters {
      if {$corner eq "ss"} {
        read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
      } else {
        read_liberty -corner $corner $lib_dir/${macro}_$corner.lib
      }
    }
  }
}

# Open the database of an earlier stage
proc load_stage {name} {
  global build_dir
  read_platform
  read_db $build_dir/$name.odb
  puts "Loaded $name"
}

# Write the stage database
proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  puts "Saved $build_dir/$name.odb"
}

# Read the flow constraints and stop on any name that matches nothing
proc read_constraints {} {
  global flow_sdc
  puts "Reading $flow_sdc"
  utl::teeStringBegin
  read_sdc $flow_sdc
  set messages [utl::teeStringEnd]
  # Stop on any timer warning from the SDC, such as a name that matches nothing
  set warnings [regexp -all {WARNING STA} $messages]
  if {$warnings > 0} {
    error "$flow_sdc gave $warnings timer warnings"
  }
}

# Set wire parasitics for estimates
proc set_wire_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# Count instances by threshold voltage flavour, without taps and fill
proc vt_counts {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> tag] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      dict incr counts $tag
    }
  }
  return $counts
}

# Write the timing summary of a stage
proc report_stage {name} {
  global build_dir
  set file $build_dir/reports/$name.txt
  set counts [vt_counts]
  set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  set slvt_pct [expr {$cells > 0 ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
  set lines {}
  lappend lines "setup WNS ss (ps)    [format %.1f [sta::worst_slack -corner ss -max]]"
  lappend lines "setup TNS ss (ps)    [format %.1f [sta::total_negative_slack -corner ss -max]]"
  foreach corner {ss ff} {
    lappend lines "hold WNS $corner (ps)    [format %.1f [sta::worst_slack -corner $corner -min]]"
    lappend lines "hold TNS $corner (ps)    [format %.1f [sta::total_negative_slack -corner $corner -min]]"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  lappend lines "utilization (%)      [format %.1f [expr {100.0 * $area / $core_area}]] (cells and macros over the core)"
  lappend lines "cells                [format %d $cells]"
  lappend lines "SLVT share (%)       [format %.1f $slvt_pct]"
  lappend lines "LVT / RVT / SLVT     [dict get $counts L] / [dict get $counts R] / [dict get $counts SL]"
  set stream [open $file w]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]
  report_design_area
}

# Find the root of a clock net's tree: the clock gate or port above its buffers
proc clock_root {net} {
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^(BUF|HB|CKINV|INV)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Repair hold at both corners with the delay cells, which are barred from
# every other repair
proc repair_hold {margin} {
  global hold_cells hold_mend_buffer hold_mend_rounds max_buffer_percent
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin -max_buffer_percent $max_buffer_percent
  mend_hold $margin $hold_mend_buffer $hold_mend_rounds
  set_dont_use $hold_cells
}

# Mend the hold paths that repair_timing leaves (RSZ-0064): a buffer at each
# endpoint still under the margin, a round at a time, where setup has room
proc mend_hold {margin cell rounds} {
  set count 0
  for {set round 0} {$round < $rounds} {incr round} {
    # Read the endpoints before any other query, which frees the paths
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {![get_property $pin is_port]} {
        lappend ends [get_full_name $pin]
      }
    }
    set pins {}
    foreach name [lsort -unique $ends] {
      set setup [get_property [get_pins $name] slack_max]
      if {[string is double -strict $setup] && $setup > 100} {
        lappend pins $name
      }
    }
    puts "mend_hold: round $round, [llength $pins] endpoints under $margin ps"
    if {![llength $pins]} {
      break
    }
    foreach name $pins {
      set pin [get_pins $name]
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name hold_mend_$count -net_name hold_mend_net_$count
      incr count
    }
    estimate_parasitics -placement
  }
  puts "mend_hold: inserted $count buffers"
}

# Give a cell on the worst setup paths into the plan's units the SLVT
# flavour of its master. A path belongs to the unit of its endpoint register,
# since synthesis is flat and only registers keep their unit's name.
proc apply_slvt_plan {units slack_ps path_limit} {
  set db [ord::get_db]
  set swapped 0
  set by_unit [dict create]
  set paths [find_timing_paths -path_delay max -corner ss -sort_by_slack -group_path_count $path_limit \
    -endpoint_path_count 1 -slack_max [expr {$slack_ps}]]
  foreach path $paths {
    set endpoint [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
    set unit ""
    foreach pattern $units {
      if {[string match $pattern $endpoint]} {
        set unit $pattern
        break
      }
    }
    if {$unit eq ""} {
      continue
    }
    foreach point [get_property $path points] {
      set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]
          || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE|TAP|FILL|DECAP|HB)} $master]} {
        continue
      }
      set twin [$db findMaster ${stem}SL]
      if {$twin eq "NULL"} {
        continue
      }
      $inst swapMaster $twin
      incr swapped
      dict incr by_unit $unit
    }
  }
  puts "SLVT plan: [llength $paths] paths within $slack_ps ps, $swapped cells swapped"
  dict for {unit count} $by_unit {
    puts [format "SLVT plan: %6d cells on paths into %s" $count $unit]
  }
  return $swapped
}
