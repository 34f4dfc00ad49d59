# Threshold voltage mix and utilization

# Limit
# The SLVT share counts logic cells: every standard cell except fill, decap
# and well taps (LEF classes CORE SPACER and CORE WELLTAP), whose number
# follows the free area and not the logic. Macros have no flavour.
set slvt_limit_pct 28.0
set flavours {L LVT R RVT SL SLVT}

# Read the database
set database build/flow/6_final.odb
if {[info exists ::env(VT_MIX_ODB)]} {
  set database $::env(VT_MIX_ODB)
}
puts "vt_mix: reading $database"
if {![file exists $database]} {
  puts "VT MIX FAIL: $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "VT MIX FAIL: $database holds no block"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
puts "vt_mix: block [$block getName], [llength [$block getInsts]] instances"
puts "vt_mix: rule: SLVT at most $slvt_limit_pct% of logic cells (fill, decap and well taps left out)"

# Sort the instances
foreach tag [dict keys $flavours] {
  set count($tag) 0
  set area($tag) 0.0
}
set logic_cells 0
set logic_area 0.0
set taps 0
set tap_area 0.0
set fills 0
set macros 0
set macro_area 0.0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  set cell_area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $cell_area}]
  } elseif {$type eq "CORE_SPACER"} {
    incr fills
  } elseif {$type eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + $cell_area}]
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag]} {
    incr count($tag)
    set area($tag) [expr {$area($tag) + $cell_area}]
    incr logic_cells
    set logic_area [expr {$logic_area + $cell_area}]
  } else {
    lappend unknown "[$inst getName] ($name)"
  }
}
puts "vt_mix: $logic_cells logic cells, $taps well taps, $fills fill and decap cells, $macros macros"

# Report the flavours
puts [format "%-8s %8s %8s %12s" flavour cells share "area (um2)"]
foreach {tag label} $flavours {
  set share [expr {$logic_cells > 0 ? 100.0 * $count($tag) / $logic_cells : 0.0}]
  puts [format "%-8s %8d %7.1f%% %12.1f" $label $count($tag) $share $area($tag)]
}

# Report utilization
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set used [expr {$logic_area + $tap_area + $macro_area}]
puts [format "vt_mix: core %.2f x %.2f um, %.0f um2" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts [format "vt_mix: utilization %.1f%% (cells %.0f, taps %.0f, macros %.0f um2 over the core)" \
  [expr {100.0 * $used / $core_area}] $logic_area $tap_area $macro_area]

# Judge the mix
set failed 0
if {[llength $unknown]} {
  puts "vt_mix: [llength $unknown] cells of no known flavour, such as [join [lrange $unknown 0 4] {, }]"
  set failed 1
}
if {$logic_cells == 0} {
  puts "vt_mix: no logic cells"
  set failed 1
}
set slvt_pct [expr {$logic_cells > 0 ? 100.0 * $count(SL) / $logic_cells : 0.0}]
if {$slvt_pct > $slvt_limit_pct} {
  puts [format "vt_mix: SLVT is %.1f%% of logic cells, over the limit of %.1f%%" $slvt_pct $slvt_limit_pct]
  set failed 1
}
if {$failed} {
  puts [format "VT MIX FAIL: SLVT %.1f%% of %d logic cells" $slvt_pct $logic_cells]
  exit 1
}
puts [format "VT MIX PASS: SLVT %.1f%% of %d logic cells, limit %.1f%%" $slvt_pct $logic_cells $slvt_limit_pct]
exit 0
