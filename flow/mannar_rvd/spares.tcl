# Spare cells

# Kinds and counts in each cluster, on the design's LVT cells. The kit has no
# multiplexer cell: an AO22 with one inverter on the select serves.
set spare_kinds {
  nand2 NAND2x1_ASAP7_75t_L 4
  nor2 NOR2x1_ASAP7_75t_L 4
  inv INVx2_ASAP7_75t_L 4
  ao21 AO21x1_ASAP7_75t_L 2
  oa21 OA21x2_ASAP7_75t_L 2
  xor2 XOR2xp5_ASAP7_75t_L 1
  mux AO22x1_ASAP7_75t_L 2
  buf BUFx4_ASAP7_75t_L 1
  flop SDFHx1_ASAP7_75t_L 2
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_fanout 8

# Targets: reach from any logic cell to a full cluster, and share of area (%)
set spare_reach 30.0
set spare_share {1.0 3.0}

# Cluster footprint: rows and width (um) around the site
set spare_rows 4
set spare_width 3.5

source flow/mannar_rvd/spare_sites.tcl

# Create each cluster at its site, fixed, with every input tied low
proc create_spares {} {
  global spare_kinds spare_tie spare_tie_fanout spare_rows spare_width spare_sites scan_enable_port
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set scan_enable [$block findNet $scan_enable_port]
  set scan_tie [$block findNet scan_in_tie]
  if {$scan_enable eq "NULL" || $scan_tie eq "NULL"} {
    error "spares: no net $scan_enable_port or scan_in_tie"
  }
  set scan_tie_kept [$scan_tie isDoNotTouch]
  $scan_tie setDoNotTouch 0

  # Index the fixed cells of each row
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
  }
  set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [expr {round(0.27 * $dbu)}]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }

  set created 0
  foreach site $spare_sites {
    lassign $site id x y clock_port
    set clock [[$block findBTerm $clock_port] getNet]
    set centre_x [expr {round($x * $dbu)}]
    set centre_y [expr {round($y * $dbu)}]
    set half [expr {round($spare_width * $dbu / 2)}]

    # Pick the cluster's rows, nearest the site, each spanning its box
    set bottom [expr {$centre_y - round($spare_rows * 0.27 * $dbu / 2)}]
    set lines {}
    foreach row $rows {
      lassign $row row_y row_left row_right orient row_site
      if {$row_y >= $bottom && [llength $lines] < $spare_rows
          && $row_left <= $centre_x - $half && $row_right >= $centre_x + $half} {
        lappend lines $row
      }
    }
    if {[llength $lines] < $spare_rows} {
      error "spares: cluster $id at $x $y has [llength $lines] rows"
    }

    # Make the cells, flops first
    set members {}
    foreach {kind cell count} [concat [lrange $spare_kinds end-2 end] [lrange $spare_kinds 0 end-3]] {
      set master [$db findMaster $cell]
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master spare_${id}_${kind}_$index]
        lappend members $inst
      }
    }

    # Tie the inputs, a tie cell to each group of loads
    set inputs {}
    foreach inst $members {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] getName] eq [lindex $spare_kinds end-1]} {
          switch $pin {
            CLK {$iterm connect $clock; continue}
            SE {$iterm connect $scan_enable; continue}
            SI {$iterm connect $scan_tie; continue}
          }
        }
        lappend inputs $iterm
      }
    }
    set tie_master [$db findMaster $spare_tie]
    for {set start 0; set index 0} {$start < [llength $inputs]} {incr start $spare_tie_fanout; incr index} {
      set tie [odb::dbInst_create $block $tie_master spare_${id}_tie_$index]
      set net [odb::dbNet_create $block spare_${id}_low_$index]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      foreach iterm [lrange $inputs $start [expr {$start + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend members $tie
    }

    # Pack the cells row by row from the box's west edge, around fixed cells
    set line 0
    set cursor ""
    foreach inst $members {
      set width [[$inst getMaster] getWidth]
      while {1} {
        if {$line >= [llength $lines]} {
          error "spares: cluster $id does not fit in its box"
        }
        lassign [lindex $lines $line] row_y row_left row_right orient row_site
        set pitch [$row_site getWidth]
        if {$cursor eq ""} {
          set cursor [expr {$row_left + (($centre_x - $half - $row_left) / $pitch) * $pitch}]
        }
        set blocked 0
        foreach span [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] {
          lassign $span left right
          if {$left < $cursor + $width && $right > $cursor} {
            set cursor [expr {$row_left + (($right - $row_left + $pitch - 1) / $pitch) * $pitch}]
            set blocked 1
          }
        }
        if {$blocked} {
          continue
        }
        if {$cursor + $width > $centre_x + $half + 2 * $pitch} {
          incr line
          set cursor ""
          continue
        }
        break
      }
      $inst setOrient $orient
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      dict lappend taken $row_y [list $cursor [expr {$cursor + $width}]]
      set cursor [expr {$cursor + $width}]
      incr created
    }
  }

  # Connect the supplies before dont_touch, which global_connect skips
  global_connect
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_flop_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $scan_tie setDoNotTouch $scan_tie_kept
  puts "spares: created $created cells in [llength $spare_sites] clusters"
}
