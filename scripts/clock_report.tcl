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

# Collect the rising clock arrival at every register and memory clock pin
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
    if {$pin eq ""} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        continue
      }
      lappend arrivals([get_property $clock full_name],$kind) $arrival
    }
  }
}

# Write min, max and mean for each clock and kind of pin
set lines [list [format "%-10s %-6s %7s %9s %9s %9s %9s" clock pins count "min (ps)" "max (ps)" "mean (ps)" "skew (ps)"]]
set failed 0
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
set stream [open $report_file w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
puts "clock_report: wrote $report_file"
if {$failed} {
  exit 1
}
