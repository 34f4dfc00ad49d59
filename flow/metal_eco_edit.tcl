# Metal-only ECO: netlist edit
source flow/mannar_rvd/setup.tcl
set edit_file $::env(ECO_EDIT)

read_db $build_dir/base/6_final.odb
set block [ord::get_db_block]
puts "metal eco: read $build_dir/base/6_final.odb, editing by $edit_file"

# Find an instance or a net by its netlist name, with or without the
# database's escapes of brackets
proc find_object {kind name} {
  set block [ord::get_db_block]
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

# Sorted pin list of a net
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Find a signal pin of an instance, or stop
proc signal_pin {inst_name pin} {
  set inst [find_object Inst $inst_name]
  if {$inst eq "NULL"} {
    error "metal eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal eco: $inst_name ([[$inst getMaster] getName]) has no pin $pin"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    error "metal eco: $inst_name/$pin is a supply pin"
  }
  return $iterm
}

# Note a net's pins before its first edit
proc touch_net {net} {
  global pins_before
  set name [$net getName]
  if {![dict exists $pins_before $name]} {
    dict set pins_before $name [net_pins $net]
  }
}

# Run an edit with dont_touch lifted from the instance and the net
proc without_dont_touch {inst net script} {
  set inst_flag [$inst isDoNotTouch]
  set net_flag [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  uplevel 1 $script
  $inst setDoNotTouch $inst_flag
  $net setDoNotTouch $net_flag
}

# Edit commands for edit.tcl
proc eco_net {name} {
  global pins_before new_nets
  if {![regexp {^eco_[A-Za-z0-9_]+$} $name]} {
    error "metal eco: new net $name must be named eco_ and word characters"
  }
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "metal eco: net $name exists already"
  }
  odb::dbNet_create [ord::get_db_block] $name
  dict set pins_before $name {}
  lappend new_nets $name
  puts "metal eco: new net $name"
}

proc eco_disconnect {inst_name pin} {
  global opened
  set iterm [signal_pin $inst_name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "metal eco: $inst_name/$pin is not connected"
  }
  touch_net $net
  if {[$iterm isInputSignal]} {
    lappend opened $iterm
  }
  without_dont_touch [$iterm getInst] $net {
    $iterm disconnect
  }
  puts "metal eco: disconnected $inst_name/$pin from [$net getName]"
}

proc eco_connect {inst_name pin net_name} {
  set iterm [signal_pin $inst_name $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "metal eco: $inst_name/$pin is on [[$iterm getNet] getName], disconnect it first"
  }
  set net [find_object Net $net_name]
  if {$net eq "NULL"} {
    error "metal eco: no net $net_name"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "metal eco: $net_name is a supply net"
  }
  touch_net $net
  without_dont_touch [$iterm getInst] $net {
    $iterm connect $net
  }
  puts "metal eco: connected $inst_name/$pin to $net_name"
}

# Record every instance's master and place
proc instance_table {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend rows [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $rows
}

# Apply the edit
set pins_before [dict create]
set new_nets {}
set opened {}
set instances_before [instance_table]

# Read the edit inside a procedure, so that its variables leave the stage's
# alone
proc apply_edit {file} {
  source $file
}
apply_edit $edit_file

# Refuse any change of cells
if {[instance_table] ne $instances_before} {
  error "metal eco: the edit added, removed, moved or resized a cell"
}

# Refuse an input left open
foreach iterm $opened {
  if {[$iterm getNet] eq "NULL"} {
    error "metal eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] was left open"
  }
}

# Find the nets whose pins changed, and check their drivers
set edited {}
dict for {name before} $pins_before {
  set net [$block findNet $name]
  set after [net_pins $net]
  if {$after eq $before} {
    continue
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers != 1 && [llength $after] > 0} {
    error "metal eco: net $name has $drivers drivers after the edit"
  }
  if {$name in $new_nets && [llength $after] < 2} {
    error "metal eco: new net $name has [llength $after] pins"
  }
  lappend edited $name
  puts "metal eco: edited net $name, [llength $before] pins before, [llength $after] after"
}
if {![llength $edited]} {
  error "metal eco: the edit changed no net"
}

# Remove the edited nets' wires and guides
foreach name $edited {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}

# Write the edited database, its DEF and the net list
write_db $build_dir/metal_eco_edit.odb
write_def $build_dir/metal_eco_edit.def
set stream [open $build_dir/reports/metal_eco_nets.txt w]
foreach name $edited {
  puts $stream $name
}
close $stream
puts "metal eco: [llength $edited] edited nets, listed in $build_dir/reports/metal_eco_nets.txt"
