# Mannar-RVD clock tree

set block [ord::get_db_block]

# Take the memories' clock gates off their units' gated nets. The tree
# builder would otherwise put them on a tree of their own, clocked well
# ahead of the registers that the memories talk to.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins || [$iterm getNet] eq "NULL"} {
      continue
    }
    set gate ""
    foreach pin [[$iterm getNet] getITerms] {
      if {[$pin isOutputSignal] && [[[$pin getInst] getMaster] getName] eq $macro_clock_gate} {
        set gate [$pin getInst]
      }
    }
    if {$gate eq ""} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a $macro_clock_gate"
    }
    set gate_clock [$gate findITerm CLK]
    lappend macro_gates [list $iterm $gate [$gate_clock getNet]]
    $gate_clock disconnect
  }
}
puts "Took [llength $macro_gates] memory clock gates off the tree"

# Estimate clock wires on M5, where the tree is routed, and not with the
# platform's mean clock resistance, which is nearly three times M5's
set_wire_rc -clock -layer $clock_wire_layer

# Build the tree from core_clk's pin at the south centre, buffered with BUFx12
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr none -repair_clock_nets

# Find the leaf nets of a clock net's tree, with their drivers
proc clock_leaves {net} {
  set leaves {}
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  if {![llength $buffers]} {
    return [list $net]
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend leaves {*}[clock_leaves $output]
    }
  }
  return $leaves
}

# Feed each memory's clock gate from the net one level above the leaf of
# its own gated tree whose driver is nearest, and place it beside the pin.
# The memory is then clocked one cell down, as the registers around it are,
# and no leaf carries a memory pin and the wire to it. Hung on a leaf as a
# further sink, 74 pins behind lane 2's mosaic gate reached a slew of
# 118 ps at the typical corner.
foreach item $macro_gates {
  lassign $item iterm gate net
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf [clock_leaves $net] {
    set driver ""
    foreach pin [$leaf getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_driver $driver
      set best_distance $distance
    }
  }
  # The net that feeds the leaf's driver, or the gated net itself if it has
  # no buffer
  set feed $best
  set driver_inst [$best_driver getInst]
  if {[regexp {^(BUF|CKINV|INV)} [[$driver_inst getMaster] getName]]} {
    set feed [[$driver_inst findITerm A] getNet]
  }
  [$gate findITerm CLK] connect $feed
  # Beside the pin, outside the macro's keep-out
  set macro_box [[$iterm getInst] getBBox]
  set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
  if {$x <= ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set gate_x [expr {[$macro_box xMin] - $halo - [[$gate getMaster] getWidth]}]
  } else {
    set gate_x [expr {[$macro_box xMax] + $halo}]
  }
  $gate setLocation $gate_x $y
  $gate setPlacementStatus PLACED
  puts [format "%s/%s gated by %s on %s, %.1f um from the leaf driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$gate getName] [$feed getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Split every clock net that reaches registers or memories over a span
# wider than a cluster, or far from its driver. Behind the gates the tree
# builder hangs sinks of small gated trees straight on a branch, and one of
# the dispatch gate's nets ran 110 um to seven registers, with a slew of
# 97 ps at the slow corner. A leaf whose driver the legalizer had put
# beyond a macro reached registers in two channels 25 um away, on M2 and M3,
# with 130 ps. The sinks are grouped by tiles. Those of the tile nearest the
# driver stay, and each other tile gets a buffer at its centre, fed from the net
# above the driver, so that it stays at the same depth of the tree.
# Legalize first, since the tree builder puts each buffer at the centre of
# its sinks, over a macro too, and the reach counts from where it lands
detailed_placement
set dbu [$block getDbUnitsPerMicron]
set tile [expr {round($clock_leaf_tile * $dbu)}]
set split_buffers 0
foreach net [$block getNets] {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    set master [[$iterm getInst] getMaster]
    set pin_name [[$iterm getMTerm] getName]
    if {([$master isBlock] && $pin_name in $macro_clock_pins) || ([regexp {^(SDF|DFF)} [$master getName]] && $pin_name eq "CLK")} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] == 0} {
    continue
  }

  # Measure the span of the driver and its sinks
  lassign [$driver getAvgXY] found driver_x driver_y
  set xs [list $driver_x]
  set ys [list $driver_y]
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set reach 0
  foreach x $xs y $ys {
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$span <= $clock_leaf_span * $dbu && $reach <= $clock_leaf_reach * $dbu} {
    continue
  }

  # Group the sinks by tile
  set groups [dict create]
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    dict lappend groups "[expr {$x / $tile}] [expr {$y / $tile}]" $iterm
  }
  set nearest ""
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set home "[expr {$x / $tile}] [expr {$y / $tile}]"
    }
  }
  # Keep the nearest tile on the driver only while it is within reach. The
  # tree builder gave one leaf of the dispatch's gated tree five registers
  # in a single tile 100 um from its buffer (run speed-2), so every tile of
  # such a net gets a buffer of its own.
  if {$nearest > $clock_leaf_reach * $dbu} {
    set home ""
  }
  set driver_inst [$driver getInst]
  set feed $net
  if {[regexp {^(BUF|CKINV|INV)} [[$driver_inst getMaster] getName]]} {
    set feed [[$driver_inst findITerm A] getNet]
  }
  dict for {key members} $groups {
    if {$key eq $home} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set name "clkbuf_split_${split_buffers}"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_split_buffer] $name]
    set output [odb::dbNet_create $block "clknet_split_${split_buffers}"]
    incr split_buffers
    $output setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
  puts [format "Split %s (%.0f um, %.0f um from the driver) into %d tiles" [$net getName] [expr {$span / double($dbu)}] \
    [expr {$reach / double($dbu)}] [dict size $groups]]
}
puts "Added $split_buffers clock buffers to split wide clock nets"
