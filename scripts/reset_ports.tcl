# Reset pins to handshake outputs

source flow/mannar_rvd/setup.tcl
source flow/lib.tcl

# Inputs
set odb_file $build_dir/6_final.odb
if {[info exists ::env(RESET_PORTS_ODB)]} {
  set odb_file $::env(RESET_PORTS_ODB)
}
set placed [expr {[info exists ::env(RESET_PORTS_PLACED)] && $::env(RESET_PORTS_PLACED) eq "1"}]
set corners {ss ff}
set spef_files [dict create]
foreach corner $corners {
  set spef_variable RESET_PORTS_SPEF_[string toupper $corner]
  dict set spef_files $corner [file rootname $odb_file].$corner.spef
  if {[info exists ::env($spef_variable)]} {
    dict set spef_files $corner $::env($spef_variable)
  }
}
set sdc_file constraints/func.sdc
if {[info exists ::env(RESET_PORTS_SDC)]} {
  set sdc_file $::env(RESET_PORTS_SDC)
}
set report_file $build_dir/reports/reset_ports.txt
if {[info exists ::env(RESET_PORTS_REPORT)]} {
  set report_file $::env(RESET_PORTS_REPORT)
}
set bad ""
if {[info exists ::env(RESET_PORTS_BAD)]} {
  set bad $::env(RESET_PORTS_BAD)
}

# Each reset pin, its clock and the handshake outputs that it closes at once
set resets {
  core_rst_n core_clk {s_axis_tready m_axis_tvalid}
  apb_rst_n apb_clk {apb_pready}
}

# Stop with a reason
proc stop {reason} {
  puts "reset_ports: FAIL $reason"
  puts "RESET PORTS FAIL"
  exit 1
}

if {$bad ni {"" arcs bound}} {
  stop "RESET_PORTS_BAD must be arcs or bound, not '$bad'"
}
set inputs [list $odb_file $sdc_file]
if {!$placed} {
  lappend inputs {*}[dict values $spef_files]
}
foreach file $inputs {
  if {![file exists $file]} {
    stop "$file does not exist"
  }
}
puts "reset_ports: $odb_file with $sdc_file"

# Read the kit and the database at both corners
if {[catch {read_platform $corners} error]} {
  stop "the kit's LEF or Liberty could not be read: $error"
}
if {[catch {read_db $odb_file} error]} {
  stop "$odb_file could not be read: $error"
}

# Enable the asynchronous set and clear arcs before the first timing update.
# The timer leaves them out by default, and the synchronizer's set arc is the
# only way from a reset pin to its handshake outputs in the functional mode.
if {$bad eq "arcs"} {
  puts "reset_ports: leaving the preset and clear arcs disabled, so the check must fail"
} else {
  sta::set_preset_clr_arcs_enabled 1
}

# Run a read command and stop on its failure or on any warning it gives,
# such as a name that matches nothing
proc read_strictly {file command} {
  utl::teeStringBegin
  set read_failed [catch {uplevel 1 $command} error]
  set messages [utl::teeStringEnd]
  if {$read_failed} {
    stop "$file could not be read: $error"
  }
  set warnings [regexp -all {\[WARNING } $messages]
  if {$warnings > 0} {
    stop "$file gave $warnings warnings"
  }
}

# Read the functional constraints with the tree built
set ::clock_tree_built 1
read_strictly $sdc_file {read_sdc $sdc_file}

# Cut each bound to half its clock period when asked. That leaves the paths
# at most 55 ps beyond the output delays, which they exceed.
if {$bad eq "bound"} {
  foreach {reset clock outputs} $resets {
    set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
    puts "reset_ports: cutting the bound from $reset to $half ps, so the check must fail"
    set_max_delay -ignore_clock_latency -from [get_ports $reset] -to [get_ports $outputs] $half
  }
}

# Read each corner's extraction, or estimate the wires from placement
if {$placed} {
  puts "reset_ports: parasitics estimated from placement"
  set_wire_parasitics
  estimate_parasitics -placement
} else {
  foreach corner $corners {
    set spef_file [dict get $spef_files $corner]
    puts "reset_ports: reading $spef_file at [string toupper $corner]"
    read_strictly $spef_file {read_spef -corner $corner $spef_file}
  }
}

# List the drivers that the extraction left without parasitics, which are
# unloaded nets such as spare cells and dummy clock loads
set unannotated [dict create]
if {!$placed} {
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set messages [utl::redirectStringEnd]
  foreach line [split $messages \n] {
    if {[regexp {^\s+(\S+)$} $line -> driver]} {
      dict set unannotated [string map {\\ {}} $driver] 1
    }
  }
  puts "reset_ports: [dict size $unannotated] drivers without parasitics, none allowed on a reset path"
}

# Time each reset pin to each handshake output at both corners. The
# assertion (the pin falling) is the path that the bound is for, and it must
# be found. The kit's DFFASRHQNx1 also has an unconditional rising arc from
# SETN to QN, which the timer follows when the pin is released, although
# QN cannot rise there while RESETN is tied high. That path is judged too
# where it is found, because a chip-level timer with these arcs enabled
# judges it as well.
set failures {}
set rows {}
set details {}
foreach {reset clock outputs} $resets {
  set period [get_property [get_clocks $clock] period]
  foreach output $outputs {
    foreach corner $corners {
      foreach {edge option} {assertion -fall_from release -rise_from} {
        set label "$reset to $output at [string toupper $corner], $edge"
        set paths [find_timing_paths $option [get_ports $reset] -to [get_ports $output] -path_delay max \
          -corner $corner -group_path_count 10 -endpoint_path_count 10]
        set path ""
        foreach candidate $paths {
          if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
            set path $candidate
          }
        }
        if {$path eq ""} {
          set status "none found"
          if {$edge eq "assertion"} {
            set status "no path"
            lappend failures "no path from $label"
          }
          lappend rows [format "%-11s %-14s %-6s %-10s %10s %10s %10s %10s  %s" $reset $output $corner $edge - - - - $status]
          puts "reset_ports: $label: no path"
          continue
        }

        # Bound, output delay, arrival and slack in ps
        set slack [get_property $path slack]
        set output_delay [sta::time_sta_ui [$path margin]]
        set required [sta::time_sta_ui [$path data_required_time]]
        set arrival [sta::time_sta_ui [$path data_arrival_time]]
        set bound [expr {$required + $output_delay}]

        # Walk the points, and find the synchronizer's asynchronous arc
        set points {}
        set through_sync 0
        set previous_instance ""
        set previous_pin ""
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          set name [string map {\\ {}} [get_full_name $pin]]
          set master port
          if {[dict exists $unannotated $name]} {
            lappend failures "$label passes $name, whose net has no parasitics"
          }
          if {![get_property $pin is_port]} {
            set iterm [sta::sta_to_db_pin $pin]
            set instance [$iterm getInst]
            set master [[$instance getMaster] getName]
            set pin_name [[$iterm getMTerm] getName]
            if {[string match DFFASRHQN* $master] && $pin_name eq "QN" && $instance eq $previous_instance
                && $previous_pin in {SETN RESETN}} {
              set through_sync 1
            }
            set previous_instance $instance
            set previous_pin $pin_name
          }
          lappend points [format "    %-48s %-26s %s %9.1f" $name $master [$point edge] [get_property $point arrival]]
        }

        set notes {}
        if {![$path is_path_delay]} {
          lappend failures "$label is not bounded by a max delay"
          lappend notes "no bound"
        }
        if {!$through_sync} {
          lappend failures "$label does not pass a synchronizer's set or clear arc"
          lappend notes "misses the synchronizer"
        }
        if {$slack < 0.0} {
          lappend failures [format "%s has slack %.1f ps, below zero" $label $slack]
          lappend notes "slack below zero"
        }
        set row [string trimright [format "%-11s %-14s %-6s %-10s %10.1f %10.1f %10.1f %+10.1f  %s" $reset $output \
          $corner $edge $bound $output_delay $arrival $slack [join $notes ", "]]]
        lappend rows $row
        puts "reset_ports: $row"
        lappend details "" [format "%s: slack %+.1f ps against a bound of %.1f ps (period %.1f ps)" $label $slack $bound $period] \
          {*}$points
      }
    }
  }
}

# Write the figures
set lines [list "# Reset pins to handshake outputs, worst max delay path at each corner (ps)" \
  "database     $odb_file"]
if {$placed} {
  lappend lines "parasitics   estimated from placement"
} else {
  foreach corner $corners {
    lappend lines "parasitics   [dict get $spef_files $corner] ([string toupper $corner])"
  }
}
lappend lines "constraints  $sdc_file"
lappend lines "set and clear arcs  [expr {$bad eq "arcs" ? "disabled" : "enabled"}]"
if {$bad ne ""} {
  lappend lines "bad input    $bad"
}
lappend lines "" [format "%-11s %-14s %-6s %-10s %10s %10s %10s %10s" reset output corner edge bound "out delay" arrival slack]
lappend lines {*}$rows
lappend lines "" "Points of each path: pin, cell, edge and arrival (ps)"
lappend lines {*}$details
foreach failure $failures {
  lappend lines "FAIL $failure"
}
file mkdir [file dirname $report_file]
set stream [open $report_file w]
puts $stream [join $lines \n]
close $stream
puts "reset_ports: wrote $report_file"

if {[llength $failures]} {
  foreach failure $failures {
    puts "reset_ports: FAIL $failure"
  }
  puts "RESET PORTS FAIL"
  exit 1
}
puts "RESET PORTS PASS"
