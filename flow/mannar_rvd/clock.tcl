# Mannar-RVD clock tree

set block [ord::get_db_block]

# Take the memories' clock pins off their gated nets. The tree builder would
# otherwise put them on a macro tree of their own, clocked well ahead of the
# registers that they talk to.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "Took [llength $macro_clocks] memory clock pins off the tree"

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

# Hang each memory's clock pin on the leaf of its own gated tree whose
# driver is nearest, so that it is clocked with the registers around it
foreach item $macro_clocks {
  lassign $item iterm net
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
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "%s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
