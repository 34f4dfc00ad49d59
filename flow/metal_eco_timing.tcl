# Metal-only ECO: timing of the edited nets
source flow/mannar_rvd/setup.tcl
source flow/lib.tcl

# Time one mode at one corner alone in its session, so that no corner's
# delays reach another's: setup at SS, hold at FF
set mode $::env(METAL_ECO_MODE)
set corner $::env(METAL_ECO_CORNER)
set check [dict get {ss max ff min} $corner]
read_platform $corner
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.$corner.spef
set ::clock_tree_built 1

set stream [open $build_dir/reports/metal_eco_nets.txt]
set edited [split [string trim [read $stream]] \n]
close $stream
utl::teeStringBegin
read_sdc constraints/$mode.sdc
set warnings [regexp -all -inline -line {^.*WARNING STA.*$} [utl::teeStringEnd]]
if {[llength $warnings]} {
  error "metal eco: constraints/$mode.sdc gave timer warnings:\n[join $warnings \n]"
}

# Worst path through each edited net
set file $build_dir/reports/metal_eco_timing_${mode}_$corner.txt
set report [open $file w]
puts $report [format "%-40s %12s  %s" net slack_ps endpoint]
set misses 0
foreach name $edited {
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  if {![llength $net]} {
    error "metal eco: no net $name in the timer"
  }
  set paths [find_timing_paths -through $net -path_delay $check -group_path_count 1]
  if {![llength $paths]} {
    # A tie net or a net under case analysis carries no path
    puts $report [format "%-40s %12s  %s" $name - "no timed path"]
    continue
  }
  set path [lindex $paths 0]
  set slack [expr {[$path slack] * 1e12}]
  set endpoint [get_full_name [$path pin]]
  puts $report [format "%-40s %12.1f  %s" $name $slack $endpoint]
  if {$slack < 0} {
    incr misses
  }
}
close $report
puts [exec cat $file]
if {$misses} {
  error "metal eco: $misses edited nets miss [dict get {max setup min hold} $check] in $mode at [string toupper $corner]"
}
puts "metal eco: every timed path through the edited nets meets [dict get {max setup min hold} $check] in $mode at [string toupper $corner]"
