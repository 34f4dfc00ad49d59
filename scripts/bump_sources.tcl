# Bump feed points for the IR analysis

# Read the flow's settings and the power grid
source flow/mannar_rvd/setup.tcl
set grid_file $build_dir/2_pdn.odb
if {[info exists ::env(BUMP_GRID_ODB)]} {
  set grid_file $::env(BUMP_GRID_ODB)
}
set bump_file [file join [file dirname $grid_file] reports bumps.txt]
set out_file signoff/mannar_rvd.bumps.toml
read_db $grid_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "bump_sources: grid $grid_file, bumps $bump_file"

# Collect the M9 straps of each rail
foreach net_name [list $power_net $ground_net] {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps($net_name) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
  }
  puts "  $net_name: [llength $straps($net_name)] M9 straps"
}

# Feed each bump on the straps under its pad, at three heights on each strap
set half [expr {$bump_size / 2}]
set stream [open $bump_file]
gets $stream
set points {}
set bumps 0
set missed 0
while {[gets $stream line] >= 0} {
  lassign $line net_name x y
  set count 0
  foreach strap $straps($net_name) {
    lassign $strap x0 y0 x1 y1
    if {$x0 < $x - $half - 0.001 || $x1 > $x + $half + 0.001} {
      continue
    }
    foreach offset [list [expr {-$half + 2}] 0 [expr {$half - 2}]] {
      set feed_y [expr {$y + $offset}]
      if {$feed_y < $y0 || $feed_y > $y1} {
        continue
      }
      dict lappend points $net_name [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2}] $feed_y]
      incr count
    }
  }
  if {!$count} {
    puts "  $net_name bump at $x $y stands on no $net_name strap"
    incr missed
  }
  incr bumps
}
close $stream
if {$missed} {
  puts "bump_sources: $missed of $bumps bumps stand on no strap of their rail, so nothing is written"
  exit 1
}

# Write the feed points for the sign-off configuration
set out [open $out_file w]
puts $out "# Mannar-RVD bump feed points, written by scripts/bump_sources.tcl"
puts $out ""
puts $out "\[power\]"
foreach net_name [list $power_net $ground_net] {
  puts $out "sources.$net_name = \["
  puts $out "  [join [dict get $points $net_name] ",\n  "],"
  puts $out "\]"
  puts "  $net_name: [llength [dict get $points $net_name]] feed points"
}
close $out
puts "bump_sources: $bumps bumps written to $out_file"
