# Memory clock pins: driver, arrival and slew

source flow/mannar_rvd/setup.tcl
source flow/lib.tcl
source flow/mannar_rvd/backend.tcl
set odb_file $::env(MACRO_CLOCKS_ODB)
set corner [expr {[info exists ::env(MACRO_CLOCKS_CORNER)] ? $::env(MACRO_CLOCKS_CORNER) : "tt"}]
set report_file $::env(MACRO_CLOCKS_REPORT)
set slew_limit [expr {[info exists ::env(MACRO_CLOCKS_LIMIT_PS)] ? $::env(MACRO_CLOCKS_LIMIT_PS) : 60.0}]
set expected_pins 28
set failed 0
puts "macro_clocks: $odb_file at the [string toupper $corner] corner, clock pin slew limit $slew_limit ps"

# Read the design at one corner, with propagated clocks
read_platform $corner
read_db $odb_file
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_wire_rc -clock -layer $clock_wire_layer

# Swap one memory gate for the unit gates' ICGx1 when asked, to show that
# the check fails on an undersized gate
set block [ord::get_db_block]
if {[info exists ::env(MACRO_CLOCKS_BAD)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_clock_gate} {
      puts "macro_clocks: swapping [$inst getName] to ICGx1_ASAP7_75t_L"
      $inst swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
      break
    }
  }
}

# The routed database's extraction, whose wire RC is the same at every
# corner of the kit, or the placement's estimate before routing
set spef_file [file rootname $odb_file].ss.spef
if {[file exists $spef_file]} {
  puts "macro_clocks: parasitics from $spef_file"
  read_spef $spef_file
} else {
  puts "macro_clocks: parasitics estimated from placement"
  estimate_parasitics -placement
}

# Walk every memory clock pin
set lines [list [format "%-56s %-5s %-22s %12s %10s %10s" instance pin driver "arrival (ps)" "drive (ps)" "slew (ps)"]]
set count 0
set worst_slew 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name ni $macro_clock_pins} {
      continue
    }
    set net [$iterm getNet]
    set driver none
    set driver_input ""
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [[[$other getInst] getMaster] getName]
          foreach input_name {CLK A} {
            set input [get_pins -quiet [[$other getInst] getName]/$input_name]
            if {$input ne "" && $driver_input eq ""} {
              set driver_input $input
            }
          }
        }
      }
    }
    set pin [get_pins -quiet [$inst getName]/$pin_name]
    set arrival [expr {$pin eq "" ? "" : [get_property $pin arrival_max_rise]}]
    set slew ""
    if {$pin ne ""} {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    incr count
    if {![string is double -strict $arrival] || ![string is double -strict $slew]} {
      puts "macro_clocks: FAIL no arrival or slew at [$inst getName]/$pin_name"
      set failed 1
      lappend lines [format "%-56s %-5s %-22s %12s %10s %10s" [string map {\\ {}} [$inst getName]] $pin_name $driver - - -]
      continue
    }
    # The driver's own delay: from its clock input to the memory pin
    set drive -
    if {$driver_input ne ""} {
      set input_arrival [get_property $driver_input arrival_max_rise]
      if {[string is double -strict $input_arrival]} {
        set drive [format %.1f [expr {$arrival - $input_arrival}]]
      }
    }
    set worst_slew [expr {max($worst_slew, $slew)}]
    set mark ""
    if {$slew > $slew_limit} {
      set mark " over"
      set failed 1
    }
    lappend lines [format "%-56s %-5s %-22s %12.1f %10s %10.1f%s" [string map {\\ {}} [$inst getName]] $pin_name $driver $arrival $drive $slew $mark]
  }
}
if {$count != $expected_pins} {
  puts "macro_clocks: FAIL $count memory clock pins, expected $expected_pins"
  set failed 1
}
lappend lines "" [format "%d memory clock pins, worst slew %.1f ps against %.1f ps at %s" $count $worst_slew $slew_limit [string toupper $corner]]
set stream [open $report_file w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
puts "macro_clocks: wrote $report_file"
if {$failed} {
  puts "MACRO CLOCKS FAIL"
  exit 1
}
puts "MACRO CLOCKS PASS"
