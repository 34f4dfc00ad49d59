# Hand-off views
source flow/mannar_rvd/setup.tcl
source flow/lib.tcl
source flow/mannar_rvd/backend.tcl
set view $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir

# Read constraints and stop on any timer warning, such as a name that
# matches nothing
proc read_sdc_checked {file} {
  utl::teeStringBegin
  read_sdc $file
  set warnings [regexp -all -inline -line {^.*WARNING STA.*$} [utl::teeStringEnd]]
  if {[llength $warnings]} {
    error "views: $file gave timer warnings:\n[join $warnings \n]"
  }
}

# Abstract, netlist and GDS
if {$view eq "abstract"} {
  read_platform
  read_db $build_dir/6_final.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lef_file $views_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # Read back the pins and obstructions of the written abstract
  set pin_use {}
  set port_counts {}
  set port_shapes {}
  set obstructions {}
  set section ""
  set stream [open $lef_file]
  while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN {
        set section pin
        set pin_name [lindex $words 1]
        dict set port_counts $pin_name 0
      }
      USE {
        if {$section eq "pin"} {
          dict set pin_use $pin_name [lindex $words 1]
        }
      }
      PORT {
        set port [dict get $port_counts $pin_name]
        dict incr port_counts $pin_name
      }
      OBS {
        set section obs
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        set box [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]
        if {$section eq "pin"} {
          dict lappend port_shapes [list $pin_name $port] [list $layer {*}$box]
        } elseif {$section eq "obs"} {
          dict lappend obstructions $layer $box
        }
      }
    }
  }
  close $stream

  # Check every signal port of the block against the abstract, on the pin layers
  set problems {}
  set signal_count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal_count
    set layers {}
    dict for {key shapes} $port_shapes {
      if {[lindex $key 0] eq $name} {
        lappend layers {*}[lmap shape $shapes {lindex $shape 0}]
      }
    }
    if {![llength $layers]} {
      lappend problems "signal pin $name has no shape"
    } elseif {[llength [lsearch -all -inline -not -regexp $layers "^($pin_layer_horizontal|$pin_layer_vertical)\$"]]} {
      lappend problems "signal pin $name has a shape on [lsort -unique $layers]"
    }
  }
  if {[dict size $port_counts] != $signal_count + 2} {
    lappend problems "the abstract has [dict size $port_counts] pins for $signal_count signal ports and 2 supplies"
  }

  # Check that each supply has one pin under each of its bumps' pads, on M9
  # only, and no pin elsewhere
  set bumps {}
  set stream [open $build_dir/reports/bumps.txt]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign $line net_name x y
    dict lappend bumps $net_name [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
  close $stream
  set pad_half [expr {round($bump_size / 2 * $dbu)}]
  foreach {net_name use} [list $power_net POWER $ground_net GROUND] {
    if {![dict exists $pin_use $net_name] || [dict get $pin_use $net_name] ne $use} {
      lappend problems "supply pin $net_name is missing or not USE $use"
      continue
    }
    set unmatched [dict get $bumps $net_name]
    for {set port 0} {$port < [dict get $port_counts $net_name]} {incr port} {
      if {![dict exists $port_shapes [list $net_name $port]]} {
        lappend problems "$net_name port $port has no shape"
        continue
      }
      set shapes [dict get $port_shapes [list $net_name $port]]
      set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
      if {$layers ne "M9"} {
        lappend problems "$net_name port $port has shapes on $layers"
        continue
      }
      set x_low [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 1}]]
      set y_low [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 2}]]
      set x_high [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 3}]]
      set y_high [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 4}]]
      set found -1
      foreach bump $unmatched {
        lassign $bump x y
        if {$x_low >= $x - $pad_half && $x_high <= $x + $pad_half && $y_low >= $y - $pad_half && $y_high <= $y + $pad_half} {
          set found [lsearch -exact $unmatched $bump]
          break
        }
      }
      if {$found < 0} {
        lappend problems "$net_name port $port ([expr {$x_low / double($dbu)}] [expr {$y_low / double($dbu)}]) lies under no free $net_name pad"
      } else {
        set unmatched [lreplace $unmatched $found $found]
      }
    }
    foreach bump $unmatched {
      lassign $bump x y
      lappend problems "no $net_name pin under the bump at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
    }
  }

  # Check that the obstructions cover the die on every routing layer up to
  # the supply pins' M9
  set die [$block getDieArea]
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer M9] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
      continue
    }
    set name [$layer getName]
    set covered 0
    if {[dict exists $obstructions $name]} {
      foreach box [dict get $obstructions $name] {
        lassign $box x_low y_low x_high y_high
        if {$x_low <= [$die xMin] && $y_low <= [$die yMin] && $x_high >= [$die xMax] && $y_high >= [$die yMax]} {
          set covered 1
        }
      }
    }
    if {!$covered} {
      lappend problems "no obstruction covers the die on $name"
    }
  }

  if {[llength $problems]} {
    error "views: $lef_file fails [llength $problems] checks:\n[join $problems \n]"
  }
  puts "views: $lef_file has $signal_count signal pins on $pin_layer_horizontal and $pin_layer_vertical,\
    [llength [dict get $bumps $power_net]] $power_net and [llength [dict get $bumps $ground_net]] $ground_net\
    pins on M9 under the bumps, and obstructions over the die from M1 to M9"

  write_verilog -remove_cells $netlist_removed_cells $views_dir/$design.v
  exec cp -L $build_dir/6_final.gds $views_dir/$design.gds
  puts "views: wrote $design.v and $design.gds"
  exit
}

# Constraints of one mode as read on the built tree. Both corners are loaded
# with their parasitics, so that each port budget counts from the register
# nearest the mean arrival at both.
if {$view in {func shift}} {
  read_platform
  read_db $build_dir/6_final.odb
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/6_final.$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc_checked constraints/$view.sdc
  set sdc_file $views_dir/$design.$view.sdc
  write_sdc -no_timestamp $sdc_file.raw

  # Name the macros' cells in any library, since the fast corner's copies of
  # their typical views carry a name of the flow's own
  set stream [open $sdc_file.raw]
  set lines [split [string trimright [read $stream]] \n]
  close $stream
  file delete $sdc_file.raw
  set kept {}
  set derates {}
  foreach line $lines {
    regsub {get_lib_cells \{[^/\}]+/} $line "get_lib_cells \{*/" line
    if {[string match set_timing_derate* $line]} {
      if {$line in $derates} {
        continue
      }
      lappend derates $line
    }
    lappend kept $line
  }
  set stream [open $sdc_file w]
  puts $stream "# Mannar-RVD $view mode, from constraints/$view.sdc on the routed database"
  puts $stream "# Written by flow/views.tcl. Port delays count from the register nearest"
  puts $stream "# the mean clock arrival at SS and FF. The macros' late derate is the slow"
  puts $stream "# corner's at every corner. The reason for each exception is given in"
  puts $stream "# constraints/common.sdc."
  puts $stream [join $kept \n]
  close $stream
  puts "views: wrote $sdc_file"

  # Read the parasitics again, since loads set after them are timed wrongly
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/6_final.$corner.spef
  }

  # Time each interface of the mode against its budget: name, ports, side
  # and whether hold is timed
  if {$view eq "func"} {
    set interfaces {
      s_axis_in   {s_axis_tdata* s_axis_tvalid s_axis_tlast}              from 1
      s_axis_out  {s_axis_tready}                                          to   1
      m_axis_in   {m_axis_tready}                                          from 1
      m_axis_out  {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}  to   1
      apb_in      {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*} from 1
      apb_out     {apb_prdata* apb_pready apb_pslverr irq}                 to   1
      core_rst_n  {core_rst_n}                                             from 0
      apb_rst_n   {apb_rst_n}                                              from 0
    }
  } else {
    set interfaces {
      scan_in     {scan_in*}                                               from 1
      scan_out    {scan_out*}                                              to   1
      core_rst_n  {core_rst_n}                                             from 1
      apb_rst_n   {apb_rst_n}                                              from 1
    }
  }
  set report_file $views_dir/$design.$view.ports.txt
  set stream [open $report_file w]
  puts $stream [format "%-11s %-6s %11s %11s %14s %14s" interface corner "setup (ps)" "hold (ps)" "earliest (ps)" "latest (ps)"]
  foreach {name patterns side timed_hold} $interfaces {
    set ports [get_ports $patterns]
    foreach corner {ss ff} {
      set figures {}
      foreach min_max {max min} {
        set path_ends [find_timing_paths -$side $ports -path_delay $min_max -corner $corner \
          -group_path_count [llength $ports] -endpoint_path_count 1]
        if {![llength $path_ends]} {
          if {$min_max eq "min" && !$timed_hold} {
            lappend figures - -
            continue
          }
          error "views: no $min_max path $side $name at $corner"
        }
        set slacks [lmap path_end $path_ends {sta::time_sta_ui [$path_end slack]}]
        lappend figures [format %.1f [tcl::mathfunc::min {*}$slacks]]
        if {$side eq "to"} {
          set arrivals [lmap path_end $path_ends {sta::time_sta_ui [$path_end data_arrival_time]}]
          lappend figures [format %.1f [tcl::mathfunc::$min_max {*}$arrivals]]
        } else {
          lappend figures -
        }
      }
      lassign $figures setup latest hold earliest
      puts $stream [format "%-11s %-6s %11s %11s %14s %14s" $name $corner $setup $hold $earliest $latest]
    }
  }
  close $stream
  puts [exec cat $report_file]
  puts "views: wrote $report_file"
  exit
}

# Timing model and parasitics of one corner, alone in its session
read_platform $view
read_db $build_dir/6_final.odb

# Read the functional view constraints without their driving cells, because
# the timing model would count the clock port's driver into every arc. A
# timer warning stops the session, so the view constraints are seen to stand
# alone.
set stream [open $views_dir/$design.func.sdc]
set lines [split [read $stream] \n]
close $stream
set model_lines [lsearch -all -inline -not -glob $lines {set_driving_cell *}]
if {[llength $model_lines] == [llength $lines] || [string match *set_driving_cell* $model_lines]} {
  error "views: the driving cells of $design.func.sdc are not each on a line of their own"
}
set model_sdc $build_dir/reports/views_$view.sdc
set stream [open $model_sdc w]
puts $stream [join $model_lines \n]
close $stream
read_sdc_checked $model_sdc

read_spef $build_dir/6_final.$view.spef
write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
exec cp -L $build_dir/6_final.$view.spef $views_dir/$design.$view.spef
puts "views: wrote ${design}_$view.lib and $design.$view.spef"
