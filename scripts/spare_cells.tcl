# Spare cells against the plan

# Limits
# A spare cell may sit this far (um, Manhattan, cell centre) from its
# cluster's site: the flow packs a cluster into four rows by 3.5 um around it,
# stepping past fixed cells
set site_tolerance 5.0
# Bins of the search for the nearest full cluster (um)
set bin_size 10.0

# Read the flow's settings, the spare plan and its sites
source flow/mannar_rvd/setup.tcl
source flow/lib.tcl
set database $build_dir/6_final.odb
if {[info exists ::env(SPARE_CELLS_ODB)]} {
  set database $::env(SPARE_CELLS_ODB)
}
set report_file $build_dir/reports/spare_cells.txt
if {[info exists ::env(SPARE_CELLS_REPORT)]} {
  set report_file $::env(SPARE_CELLS_REPORT)
}
puts "spare_cells: reading $database"
foreach file [list flow/mannar_rvd/spares.tcl flow/mannar_rvd/spare_sites.tcl $database] {
  if {![file exists $file]} {
    puts "SPARE CELLS FAIL: $file does not exist"
    exit 1
  }
}
source flow/mannar_rvd/spares.tcl
source flow/mannar_rvd/spare_sites.tcl
lassign $spare_share share_min share_max

# Gather the report
file mkdir [file dirname $report_file]
set lines {}
set violations {}
set misses {}
proc say {line} {
  global lines
  lappend lines $line
  puts $line
}

# Note a pin or cell connected or placed otherwise than the plan allows
proc violation {what {inst ""}} {
  global violations faulty
  lappend violations $what
  if {$inst ne ""} {
    set faulty($inst) 1
  }
}

# Give the centre of an instance in um
proc centre_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Read the plan
set kinds {}
foreach {kind master count} $spare_kinds {
  lappend kinds $kind
  set plan_master($kind) $master
  set plan_count($kind) $count
}
set cluster_ids {}
foreach site $spare_sites {
  lassign $site id x y clock
  if {![regexp {^[0-9][0-9]$} $id] || $clock ni $scan_clocks || ![string is double -strict $x] || ![string is double -strict $y]} {
    puts "SPARE CELLS FAIL: site '$site' in flow/mannar_rvd/spare_sites.tcl is not {id x y clock}"
    exit 1
  }
  lappend cluster_ids $id
  set site_x($id) $x
  set site_y($id) $y
  set site_clock($id) $clock
}
if {[llength [lsort -unique $cluster_ids]] != [llength $cluster_ids] || ![llength $cluster_ids]} {
  puts "SPARE CELLS FAIL: the plan's cluster ids are empty or repeat"
  exit 1
}
set cells_per_cluster [tcl::mathop::+ {*}[lmap kind $kinds {set plan_count($kind)}]]
say "spare_cells: plan of [llength $cluster_ids] clusters, $cells_per_cluster cells each of [llength $kinds] kinds, tie cells $spare_tie with at most $spare_tie_fanout loads"
say [format "spare_cells: targets: spare share %.1f%% to %.1f%% of standard-cell area, every logic cell within %.1f um of a full cluster" \
  $share_min $share_max $spare_reach]

# Read the spares that an ECO has used
set used_names {}
if {[info exists ::env(SPARE_CELLS_USED)] && $::env(SPARE_CELLS_USED) ne ""} {
  set used_text $::env(SPARE_CELLS_USED)
  if {[file isfile $used_text]} {
    set stream [open $used_text]
    set used_text [read $stream]
    close $stream
  }
  set used_names [lsort -unique [split [string trim [regsub -all {[\s,]+} $used_text " "]] " "]]
}
set changed [expr {[info exists ::env(SPARE_CELLS_CHANGED)] && $::env(SPARE_CELLS_CHANGED) eq "1"}]
if {$changed} {
  say "spare_cells: changed design: a spare counts as used when an input leaves its cluster's tie nets or its output is on a net, and a tie cell when it drives logic"
  say "spare_cells: [llength $used_names] spares listed as used (SPARE_CELLS_USED), to compare with those found"
} else {
  say "spare_cells: [llength $used_names] spares used by an ECO (SPARE_CELLS_USED)"
}

# Read the database
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "SPARE CELLS FAIL: $database holds no block"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
say "spare_cells: block [$block getName], [llength [$block getInsts]] instances"

# Sort the instances
set standard_area 0.0
set spare_area 0.0
set logic_cells {}
set spares {}
foreach id $cluster_ids {
  set members($id) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type eq "CORE_SPACER" || $type eq "CORE_WELLTAP"} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set standard_area [expr {$standard_area + $area}]
  set name [$inst getName]
  if {![string match spare_* $name]} {
    lappend logic_cells $inst
    continue
  }
  set spare_area [expr {$spare_area + $area}]
  if {![regexp {^spare_([0-9][0-9])_([a-z0-9]+)_([0-9]+)$} $name -> id kind number] || ($kind ni $kinds && $kind ne "tie")} {
    violation "$name: not a spare name of the plan (spare_<id>_<kind>_<n>)"
    continue
  }
  if {![info exists site_x($id)]} {
    violation "$name: cluster $id is not in the plan"
    continue
  }
  set cluster($inst) $id
  set kind_of($inst) $kind
  lappend members($id) $inst
  lappend spares $inst
}
set used {}
foreach name $used_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![info exists kind_of($inst)] || ($kind_of($inst) eq "tie" && !$changed)} {
    violation "$name: listed in SPARE_CELLS_USED but no spare gate, buffer or flop of the plan"
    continue
  }
  lappend used $inst
}
set listed $used

# Check each spare's master, status, dont_touch and place
set strays {}
foreach inst $spares {
  set name [$inst getName]
  set id $cluster($inst)
  set kind $kind_of($inst)
  set master [[$inst getMaster] getName]
  set expected [expr {$kind eq "tie" ? $spare_tie : $plan_master($kind)}]
  if {$master ne $expected} {
    violation "$name: master $master, plan $expected" $inst
  }
  # The database's FIRM is DEF's FIXED
  if {![$inst isFixed]} {
    violation "$name: [$inst getPlacementStatus], not FIXED" $inst
  }
  if {$kind eq "flop" && [$inst isDoNotTouch]} {
    violation "$name: dont_touch on a spare flop" $inst
  } elseif {$kind ne "flop" && ![$inst isDoNotTouch]} {
    violation "$name: no dont_touch" $inst
  }
  lassign [centre_of $inst] x y
  set offset [expr {abs($x - $site_x($id)) + abs($y - $site_y($id))}]
  if {$offset > $site_tolerance} {
    dict lappend strays $id [list $inst $offset]
  }
}

# Report the cells far from their site, a line for each cluster
foreach id [lsort [dict keys $strays]] {
  set offsets [lmap item [dict get $strays $id] {lindex $item 1}]
  violation [format "spare_%s_*: %d of %d cells up to %.1f um from the site (%.1f, %.1f), over %.1f" $id [llength $offsets] [llength $members($id)] \
    [tcl::mathfunc::max {*}$offsets] $site_x($id) $site_y($id) $site_tolerance]
  foreach item [dict get $strays $id] {
    set faulty([lindex $item 0]) 1
  }
}

# Trace a net back through buffers and hold cells to the port or pin that drives it
proc driver_through {net pattern} {
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {none ""}
    }
    set inst [$driver getInst]
    if {![regexp $pattern [[$inst getMaster] getName]]} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {none ""}
}

# Find the scan inputs and scan output ports that a net reaches through
# buffers and hold cells, and anything else it loads
proc chain_loads {net} {
  global scan_flop scan_ports_out
  set found {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach bterm [$net getBTerms] {
      lappend found [expr {[$bterm getName] in $scan_ports_out ? "scan_out" : "port [$bterm getName]"}]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB)} $cell]} {
        lappend waiting [[$inst findITerm Y] getNet]
      } elseif {$cell eq $scan_flop && $pin eq "SI"} {
        lappend found scan_in
      } else {
        lappend found "[$inst getName]/$pin"
      }
    }
  }
  return $found
}

# Check that a spare input sits on a tie net of its own cluster
proc check_tied {iterm id} {
  global tie_of
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    violation "$pin: floating" [$iterm getInst]
  } elseif {[$net getSigType] in {POWER GROUND}} {
    violation "$pin: on supply net [$net getName]" [$iterm getInst]
  } elseif {![info exists tie_of([$net getName])]} {
    violation "$pin: on [$net getName], not a spare tie net" [$iterm getInst]
  } elseif {$tie_of([$net getName]) ne $id} {
    violation "$pin: on [$net getName], a tie net of cluster $tie_of([$net getName])" [$iterm getInst]
  }
}

# Check the tie cells and their nets
foreach inst $spares {
  if {$kind_of($inst) ne "tie"} {
    continue
  }
  set name [$inst getName]
  set id $cluster($inst)
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  set net [[lindex $outputs 0] getNet]
  set tie_loads($inst) 0
  if {$net eq "NULL"} {
    continue
  }
  regsub {_tie_} $name _low_ net_name
  if {[$net getName] ne $net_name} {
    violation "$name: drives [$net getName], plan names the net $net_name" $inst
  }
  set tie_of([$net getName]) $id
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getInst] ne $inst} {
      violation "[$net getName]: driven by [[$iterm getInst] getName] too" $inst
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    incr tie_loads($inst)
    set load [$iterm getInst]
    set pin "[$load getName]/[[$iterm getMTerm] getName]"
    if {$changed && ![info exists kind_of($load)]} {
      set found_used($inst) 1
    } elseif {![info exists kind_of($load)] || $kind_of($load) eq "tie"} {
      violation "[$net getName]: loads $pin, not a spare" $inst
    } elseif {$cluster($load) ne $id} {
      violation "[$net getName]: loads $pin of cluster $cluster($load)" $inst
    } elseif {$kind_of($load) eq "flop" && [[$iterm getMTerm] getName] ne "D"} {
      violation "[$net getName]: loads $pin, a flop pin other than D" $inst
    }
  }
  if {[llength [$net getBTerms]]} {
    violation "[$net getName]: reaches a port" $inst
  }
  if {$tie_loads($inst) > $spare_tie_fanout} {
    violation "[$net getName]: $tie_loads($inst) loads, over $spare_tie_fanout" $inst
  }
}

# Find the spares that a changed design uses: a gate or buffer whose output
# is on a net or whose input is on a signal net other than its cluster's tie
# nets, and a flop whose D is so or whose QN loads more than the chain
if {$changed} {
  foreach inst $spares {
    set kind $kind_of($inst)
    if {$kind eq "tie"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {$kind eq "flop"} {
        if {$pin eq "D" && !([info exists tie_of([$net getName])] && $tie_of([$net getName]) eq $cluster($inst))} {
          set found_used($inst) 1
        } elseif {$pin eq "QN" && [llength [lmap load [chain_loads $net] {expr {$load in {scan_in scan_out} ? [continue] : $load}}]]} {
          set found_used($inst) 1
        }
      } elseif {[$iterm isOutputSignal] || ([$iterm isInputSignal]
          && !([info exists tie_of([$net getName])] && $tie_of([$net getName]) eq $cluster($inst)))} {
        set found_used($inst) 1
      }
    }
  }
  set used [lmap inst $spares {expr {[info exists found_used($inst)] ? $inst : [continue]}}]
  if {[llength $used_names]} {
    foreach inst $listed {
      if {$inst ni $used} {
        violation "[$inst getName]: listed in SPARE_CELLS_USED but unused" $inst
      }
    }
    foreach inst $used {
      if {$inst ni $listed} {
        violation "[$inst getName]: used but not listed in SPARE_CELLS_USED" $inst
      }
    }
  }
}

# Check the used spare gates and buffers: inputs on signal nets, output loaded
foreach inst $used {
  set kind $kind_of($inst)
  if {$kind eq "tie" || $kind eq "flop"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        violation "$pin: floating" $inst
      } elseif {[$net getSigType] in {POWER GROUND}} {
        violation "$pin: on supply net [$net getName]" $inst
      }
    } elseif {[$iterm isOutputSignal] && ($net eq "NULL" || ![llength [chain_loads $net]])} {
      violation "$pin: used, but drives nothing" $inst
    }
  }
}

# Check the spare gates and buffers: inputs tied, outputs open
foreach inst $spares {
  set kind $kind_of($inst)
  if {$kind eq "tie" || $kind eq "flop" || $inst in $used} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      check_tied $iterm $cluster($inst)
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      violation "[$inst getName]/[[$iterm getMTerm] getName]: drives [[$iterm getNet] getName], plan leaves it open" $inst
    }
  }
}

# Check the spare flops: D tied, clock from a free-running leaf of the
# cluster's clock, SE on scan_en, SI and QN on a chain
foreach inst $spares {
  if {$kind_of($inst) ne "flop" || ($inst in $used && !$changed)} {
    continue
  }
  set name [$inst getName]
  set id $cluster($inst)
  set in_use [expr {$inst in $used}]
  set data_net [[$inst findITerm D] getNet]
  if {!$in_use} {
    check_tied [$inst findITerm D] $id
  } elseif {$data_net eq "NULL"} {
    violation "$name/D: floating" $inst
  } elseif {[$data_net getSigType] in {POWER GROUND}} {
    violation "$name/D: on supply net [$data_net getName]" $inst
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    violation "$name/CLK: floating" $inst
  } else {
    set root [clock_root $clock_net]
    if {$root ne $site_clock($id)} {
      violation "$name/CLK: on [$clock_net getName], whose tree starts at '$root', plan $site_clock($id) free-running" $inst
    }
  }
  lassign [driver_through [[$inst findITerm SE] getNet] {^(BUF|HB)}] what source
  if {$what ne "port" || $source ne $scan_enable_port} {
    violation "$name/SE: not driven from port $scan_enable_port through buffers" $inst
  }
  lassign [driver_through [[$inst findITerm SI] getNet] {^(BUF|HB)}] what source
  if {!($what eq "port" && $source in $scan_ports_in) && !($what eq "pin" && [[[$source getInst] getMaster] getName] eq $scan_flop \
      && [[$source getMTerm] getName] eq "QN")} {
    violation "$name/SI: not driven by a scan flop's QN or a scan input through buffers" $inst
  }
  set qn_net [[$inst findITerm QN] getNet]
  set loads [expr {$qn_net eq "NULL" ? {} : [chain_loads $qn_net]}]
  set links [lmap load $loads {expr {$load in {scan_in scan_out} ? $load : [continue]}}]
  if {$in_use && [llength $links] != 1} {
    violation "$name/QN: used, with [llength $links] scan inputs or scan outputs among its loads, plan one" $inst
  } elseif {!$in_use && ([llength $loads] != 1 || [lindex $loads 0] ni {scan_in scan_out})} {
    violation "$name/QN: loads [expr {[llength $loads] ? [join [lrange $loads 0 3] {, }] : {nothing}}], plan one scan input or scan output" $inst
  }
}

# Count each cluster's kinds, its box and whether it is full
say ""
say "Clusters (cells found, the plan's count where it differs, u: used by an ECO; full: a free cell of every kind, connected as planned)"
set header [format "%-3s %-9s %-13s %-25s %5s" id clock "site (um)" "box of cells (um)" off]
foreach kind $kinds {
  append header [format " %6s" $kind]
}
say "$header   ties  full"
set full_clusters {}
set missing {}
foreach kind $kinds {
  set total($kind) 0
  set total_used($kind) 0
}
set total_ties 0
foreach id $cluster_ids {
  set line [format "%-3s %-9s %-13s" $id $site_clock($id) [format "%.1f %.1f" $site_x($id) $site_y($id)]]
  if {![llength $members($id)]} {
    lappend missing $id
    say "$line   cluster $id missing: no spare cells"
    continue
  }
  set x_min 1e9
  set y_min 1e9
  set x_max -1e9
  set y_max -1e9
  foreach kind [concat $kinds tie] {
    set found($kind) 0
    set free($kind) 0
    set spent($kind) 0
  }
  foreach inst $members($id) {
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin] / double($dbu))}]
    set y_min [expr {min($y_min, [$box yMin] / double($dbu))}]
    set x_max [expr {max($x_max, [$box xMax] / double($dbu))}]
    set y_max [expr {max($y_max, [$box yMax] / double($dbu))}]
    set kind $kind_of($inst)
    incr found($kind)
    if {$inst in $used} {
      incr spent($kind)
    } elseif {![info exists faulty($inst)]} {
      incr free($kind)
    }
  }
  set centre_x($id) [expr {($x_min + $x_max) / 2}]
  set centre_y($id) [expr {($y_min + $y_max) / 2}]
  set offset [expr {abs($centre_x($id) - $site_x($id)) + abs($centre_y($id) - $site_y($id))}]
  append line [format " %-25s %5.1f" [format "%.1f %.1f %.1f %.1f" $x_min $y_min $x_max $y_max] $offset]
  # A cluster is full when it holds a free cell of every kind, connected as planned
  set full 1
  foreach kind $kinds {
    set cell_text $found($kind)
    if {$found($kind) != $plan_count($kind)} {
      append cell_text /$plan_count($kind)
      lappend misses "cluster $id has $found($kind) $kind of $plan_count($kind)"
    }
    if {$spent($kind)} {
      append cell_text "($spent($kind)u)"
    }
    if {$free($kind) == 0} {
      set full 0
    }
    append line [format " %6s" $cell_text]
    incr total($kind) $found($kind)
    incr total_used($kind) $spent($kind)
  }
  incr total_ties $found(tie)
  if {$full} {
    lappend full_clusters $id
  }
  say [format "%s %6d  %s" $line $found(tie) [expr {$full ? "yes" : "no"}]]
}
if {[llength $missing]} {
  lappend misses "missing clusters: [join $missing {, }]"
}

# Total each kind
say ""
say "Kinds"
say [format "%-6s %-22s %6s %6s %6s" kind master plan found used]
foreach kind $kinds {
  set planned [expr {$plan_count($kind) * [llength $cluster_ids]}]
  say [format "%-6s %-22s %6d %6d %6d" $kind $plan_master($kind) $planned $total($kind) $total_used($kind)]
}
say [format "%-6s %-22s %6s %6d" tie $spare_tie - $total_ties]

# Measure the share of standard-cell area that the spares left free hold
set used_area 0.0
foreach inst $used {
  set master [$inst getMaster]
  set used_area [expr {$used_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set free_area [expr {$spare_area - $used_area}]
set other_area [expr {$standard_area - $free_area}]
set share [expr {$standard_area > 0 ? 100.0 * $free_area / $standard_area : 0.0}]
set share_without [expr {$other_area > 0 ? 100.0 * $free_area / $other_area : 0.0}]
say ""
say "Area (standard cells: every instance but macros, well taps, fill and decap)"
say [format "standard cells, spares counted  %10.1f um2" $standard_area]
say [format "standard cells without spares   %10.1f um2" $other_area]
if {[llength $used]} {
  say [format "spare and tie cells placed      %10.1f um2" $spare_area]
  say [format "spare and tie cells used        %10.1f um2, counted as logic" $used_area]
}
say [format "spare cells and tie cells       %10.1f um2, %.2f%% of the first, %.2f%% of the second" $free_area $share $share_without]
if {$share < $share_min || $share > $share_max} {
  lappend misses [format "spare share %.2f%% outside %.1f%% to %.1f%%" $share $share_min $share_max]
}

# Index the full clusters by bins: a bin keeps the clusters that may be the
# nearest to some point in it
say ""
say "Reach (Manhattan, logic cell centre to the centre of the nearest full cluster's box[expr {[llength $used] ? {, used spares counted as logic} : {}}])"
set logic_cells [concat $logic_cells $used]
set die [$block getDieArea]
set columns [expr {int(ceil([$die dx] / double($dbu) / $bin_size))}]
set bin_rows [expr {int(ceil([$die dy] / double($dbu) / $bin_size))}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $bin_rows} {incr row} {
    set x0 [expr {$column * $bin_size}]
    set y0 [expr {$row * $bin_size}]
    set x1 [expr {$x0 + $bin_size}]
    set y1 [expr {$y0 + $bin_size}]
    set bound 1e9
    foreach id $full_clusters {
      set cx $centre_x($id)
      set cy $centre_y($id)
      set far [expr {max(abs($cx - $x0), abs($cx - $x1)) + max(abs($cy - $y0), abs($cy - $y1))}]
      set near($id) [expr {max(0.0, $x0 - $cx, $cx - $x1) + max(0.0, $y0 - $cy, $cy - $y1)}]
      set bound [expr {min($bound, $far)}]
    }
    set candidates($column,$row) {}
    foreach id $full_clusters {
      if {$near($id) <= $bound} {
        lappend candidates($column,$row) $id
      }
    }
  }
}

# Find the logic cell farthest from a full cluster
set worst_distance -1.0
set worst_cell ""
foreach inst $logic_cells {
  lassign [centre_of $inst] x y
  set column [expr {min($columns - 1, max(0, int($x / $bin_size)))}]
  set row [expr {min($bin_rows - 1, max(0, int($y / $bin_size)))}]
  set best 1e9
  set best_id ""
  foreach id $candidates($column,$row) {
    set distance [expr {abs($x - $centre_x($id)) + abs($y - $centre_y($id))}]
    if {$distance < $best} {
      set best $distance
      set best_id $id
    }
  }
  if {$best > $worst_distance} {
    set worst_distance $best
    set worst_cell [list $inst $x $y $best_id]
  }
}
if {![llength $full_clusters]} {
  say "no full cluster, so no logic cell is within reach"
  lappend misses "no full cluster"
} elseif {[llength $worst_cell]} {
  lassign $worst_cell inst x y id
  say [format "%d logic cells, %d full clusters; greatest distance %.1f um, %s (%s) at (%.1f, %.1f), nearest full cluster %s" \
    [llength $logic_cells] [llength $full_clusters] $worst_distance [$inst getName] [[$inst getMaster] getName] $x $y $id]
  if {$worst_distance > $spare_reach} {
    lappend misses [format "reach %.1f um over %.1f" $worst_distance $spare_reach]
  }
}

# List the used spares by cluster and kind, and the violations
say ""
say "Used by an ECO: [expr {[llength $used] ? [join [lsort [lmap inst $used {$inst getName}]] {, }] : {none}}]"
if {[llength $used]} {
  foreach id $cluster_ids {
    set names [lsort [lmap inst $used {expr {$cluster($inst) eq $id ? [$inst getName] : [continue]}}]]
    if {![llength $names]} {
      continue
    }
    set counts {}
    foreach kind [concat $kinds tie] {
      set count [llength [lsearch -all -glob $names spare_${id}_${kind}_*]]
      if {$count} {
        lappend counts "$count $kind"
      }
    }
    say [format "  cluster %s: %s, %s" $id [join $counts {, }] [expr {$id in $full_clusters ? "still full" : "no longer full"}]]
  }
}
say "Connections, masters, status and places otherwise than the plan allows: [llength $violations]"
foreach violation $violations {
  say "  $violation"
}
if {[llength $violations]} {
  lappend misses "[llength $violations] findings against the plan"
}

# Judge the plan's targets
say ""
set summary [format "%d of %d clusters full, %d spare cells and %d tie cells, %s%.2f%% of standard-cell area%s, reach %s um" \
  [llength $full_clusters] [llength $cluster_ids] [expr {[llength $spares] - $total_ties}] $total_ties \
  [expr {$changed ? "[llength $used] used, " : ""}] $share [expr {$changed ? " left" : ""}] \
  [expr {[llength $full_clusters] ? [format %.1f $worst_distance] : "-"}]]
if {[llength $misses]} {
  say "spare_cells: missed: [join [lrange $misses 0 9] {; }][expr {[llength $misses] > 10 ? "; and [expr {[llength $misses] - 10}] more" : ""}]"
  say "SPARE CELLS FAIL: $summary"
} else {
  say "SPARE CELLS PASS: $summary"
}
set stream [open $report_file w]
puts $stream [join $lines \n]
close $stream
puts "spare_cells: wrote $report_file"
exit [expr {[llength $misses] ? 1 : 0}]
