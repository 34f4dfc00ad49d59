# Clock insertion and skew at the register and memory pins

source flow/mannar_rvd/setup.tcl
source flow/lib.tcl
source flow/mannar_rvd/backend.tcl
set odb_file $build_dir/5_cts.odb
if {[info exists ::env(CLOCK_REPORT_ODB)]} {
  set odb_file $::env(CLOCK_REPORT_ODB)
}
set report_file $build_dir/reports/clock_report.txt
if {[info exists ::env(CLOCK_REPORT_FILE)]} {
  set report_file $::env(CLOCK_REPORT_FILE)
}
puts "clock_report: $odb_file at the slow corner"
set failed 0

# Read the design at the slow corner alone, with propagated clocks
read_platform ss
read_db $odb_file
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set spef_file [file rootname $odb_file].ss.spef
if {[file exists $spef_file]} {
  puts "clock_report: parasitics from $spef_file"
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}

# The root of a sink's tree: the first driver up the clock path that is not a
# clock buffer, which is a clock gate or the clock port
set root_of_net [dict create]
proc tree_root {net} {
  global root_of_net
  if {[dict exists $root_of_net [$net getName]]} {
    return [dict get $root_of_net [$net getName]]
  }
  set root ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
        set root [tree_root [[$inst findITerm A] getNet]]
      } else {
        set root [$inst getName]
      }
    }
  }
  if {$root eq ""} {
    foreach bterm [$net getBTerms] {
      set root [$bterm getName]
    }
  }
  dict set root_of_net [$net getName] $root
  return $root
}

# Collect the rising clock arrival and the slew at every register and memory
# clock pin, by clock and kind, and by the tree that feeds it
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(SDF|DFF)} $cell]} {
    set kind flop
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {!($kind eq "flop" && $pin_name eq "CLK") && !($kind eq "macro" && $pin_name in $macro_clock_pins)} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/$pin_name]
    if {$pin eq "" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      set arrival [get_property $pin arrival_max_rise]
      set slew [get_property $pin slew_max_rise]
      if {![string is double -strict $arrival] || ![string is double -strict $slew]} {
        puts "clock_report: no arrival or slew at [get_full_name $pin]"
        set failed 1
        continue
      }
      set clock_name [get_property $clock full_name]
      lappend arrivals($clock_name,$kind) $arrival
      set tree [tree_root [$iterm getNet]]
      lappend tree_arrivals($clock_name,$tree) $arrival
      lappend tree_slews($clock_name,$tree) $slew
      if {$kind eq "macro"} {
        dict incr tree_macros($clock_name) $tree
      }
    }
  }
}
# Write min, max and mean for each clock and kind of pin
set lines [list [format "%-10s %-6s %7s %9s %9s %9s %9s" clock pins count "min (ps)" "max (ps)" "mean (ps)" "skew (ps)"]]
foreach clock {core_clk apb_clk} {
  foreach kind {flop macro} {
    if {![info exists arrivals($clock,$kind)]} {
      if {!($clock eq "apb_clk" && $kind eq "macro")} {
        puts "clock_report: no $kind pin on $clock"
        set failed 1
      }
      continue
    }
    set values $arrivals($clock,$kind)
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend lines [format "%-10s %-6s %7d %9.1f %9.1f %9.1f %9.1f" $clock $kind [llength $values] $low $high $mean [expr {$high - $low}]]
  }
}

# Then each tree: its sinks, insertion, skew and worst clock pin slew
lappend lines ""
lappend lines [format "%-10s %-56s %6s %6s %9s %9s %9s %9s %9s" clock tree sinks macros "min (ps)" "max (ps)" "mean (ps)" "skew (ps)" "slew (ps)"]
foreach key [lsort [array names tree_arrivals]] {
  lassign [split $key ,] clock tree
  set values $tree_arrivals($key)
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set slew [tcl::mathfunc::max {*}$tree_slews($key)]
  set macros 0
  if {[info exists tree_macros($clock)] && [dict exists $tree_macros($clock) $tree]} {
    set macros [dict get $tree_macros($clock) $tree]
  }
  lappend lines [format "%-10s %-56s %6d %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $clock [string map {\\ {}} $tree] \
    [llength $values] $macros $low $high $mean [expr {$high - $low}] $slew]
}
set stream [open $report_file w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
puts "clock_report: wrote $report_file"
if {$failed} {
  exit 1
}
