# Spare flop removal for the RTL stand-in

# Read the flow's settings and the request
source flow/mannar_rvd/setup.tcl
source flow/mannar_rvd/backend.tcl
source flow/mannar_rvd/spares.tcl
foreach name {REMOVE_FLOPS_ODB REMOVE_FLOPS_REQUEST REMOVE_FLOPS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "REMOVE SPARE FLOPS STOP: $name is not set"
    exit 1
  }
}
set database $::env(REMOVE_FLOPS_ODB)
set folder $::env(REMOVE_FLOPS_DIR)
set request [regsub -all {[\s,]+} [string trim $::env(REMOVE_FLOPS_REQUEST)] " "]
set keep {}
if {[info exists ::env(REMOVE_FLOPS_KEEP)]} {
  set keep [regsub -all {[\s,]+} [string trim $::env(REMOVE_FLOPS_KEEP)] " "]
}
set report_file $folder/remove_spare_flops.txt
set outputs [list $folder/standin.odb $folder/standin.v $report_file]
file mkdir $folder
file delete -force {*}$outputs

# Report each line and keep it for the report file
set lines {}
proc say {line} {
  global lines
  lappend lines $line
  puts $line
}

# Write the report and end
proc finish {code} {
  global lines report_file
  set stream [open $report_file w]
  puts $stream [join $lines \n]
  close $stream
  exit $code
}

# Read the database
say "remove_spare_flops: reading $database"
say "remove_spare_flops: request [join $request { }], keeping [expr {[llength $keep] ? [join $keep { }] : {nothing}}]"
if {![file exists $database]} {
  say "REMOVE SPARE FLOPS STOP: $database does not exist"
  finish 1
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_db $database
set block [ord::get_db_block]

# Find the instances that the request names, less those kept. Every name or
# pattern must match something, so that a typing error cannot pass.
set instances [$block getInsts]
set unmatched {}
foreach list_name {request keep} {
  set chosen($list_name) {}
  foreach pattern [set $list_name] {
    set found 0
    foreach inst $instances {
      if {[string match $pattern [$inst getName]]} {
        lappend chosen($list_name) $inst
        set found 1
      }
    }
    if {!$found} {
      lappend unmatched "$pattern ($list_name)"
    }
  }
}
if {[llength $unmatched]} {
  say "REMOVE SPARE FLOPS STOP: matches no instance: [join $unmatched {, }]"
  finish 1
}
set targets {}
foreach inst [lsort -unique $chosen(request)] {
  if {$inst ni $chosen(keep)} {
    lappend targets $inst
  }
}
set targets [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $targets]
say "remove_spare_flops: [llength $targets] instances requested after [llength [lsort -unique $chosen(keep)]] kept"

# Trace a net back through buffers and hold cells to the port or pin that
# drives it
proc driver_through {net} {
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
      return {none ""}
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {none ""}
}

# List what a net loads through buffers and hold cells: scan_in for a scan
# flop's SI, scan_out for a scan output port, and any other pin or port by name
proc chain_loads {net} {
  global scan_flop scan_ports_out
  set found {}
  set waiting [list $net]
  for {set step 0} {$step < 1000 && [llength $waiting]} {incr step} {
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
        set next [[$inst findITerm Y] getNet]
        if {$next eq "NULL"} {
          lappend found "[$inst getName]/Y open"
        } else {
          lappend waiting $next
        }
      } elseif {$cell eq $scan_flop && $pin eq "SI"} {
        lappend found scan_in
      } else {
        lappend found "[$inst getName]/$pin"
      }
    }
  }
  return $found
}

# Give the reasons why an instance is not an unused spare flop, or none. An
# unused spare flop is named spare_<cluster>_flop_<n>, is the scan flop, has
# D on a net that its own cluster's tie cell alone drives, SE from the
# scan_en port and SI from a scan flop's QN or a scan input port, through
# buffers and hold cells alone (or SI on scan_in_tie), and QN open or
# reaching exactly one scan flop's SI or one scan output port, through
# buffers and hold cells, and nothing else. Its clock pin is not judged.
proc not_unused_spare_flop {inst} {
  global scan_flop spare_tie scan_enable_port scan_ports_in
  set name [$inst getName]
  if {![regexp {^spare_([0-9][0-9])_flop_[0-9]+$} $name -> cluster]} {
    return [list "$name ([[$inst getMaster] getName]): not a spare flop"]
  }
  if {[[$inst getMaster] getName] ne $scan_flop} {
    return [list "$name: master [[$inst getMaster] getName], not $scan_flop"]
  }
  set reasons {}

  # D on the cluster's tie net
  set net [[$inst findITerm D] getNet]
  set drivers [expr {$net eq "NULL" ? {} : [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]}]
  if {$net eq "NULL"} {
    lappend reasons "$name/D: floating"
  } elseif {[llength [$net getBTerms]] || [llength $drivers] != 1 || [[[lindex $drivers 0] getMaster] getName] ne $spare_tie
      || ![string match spare_${cluster}_tie_* [[lindex $drivers 0] getName]]} {
    lappend reasons "$name/D: on [$net getName], not a tie net of cluster $cluster"
  }

  # SE and SI on the scan controls and chain
  lassign [driver_through [[$inst findITerm SE] getNet]] what source
  if {$what ne "port" || $source ne $scan_enable_port} {
    lappend reasons "$name/SE: not driven from port $scan_enable_port"
  }
  set net [[$inst findITerm SI] getNet]
  lassign [driver_through $net] what source
  if {!($net ne "NULL" && [$net getName] eq "scan_in_tie") && !($what eq "port" && $source in $scan_ports_in)
      && !($what eq "pin" && [[[$source getInst] getMaster] getName] eq $scan_flop && [[$source getMTerm] getName] eq "QN")} {
    lappend reasons "$name/SI: not on a scan chain"
  }

  # QN on the chain alone
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL"} {
    set loads [chain_loads $net]
    if {[llength $loads] > 1 || ([llength $loads] == 1 && [lindex $loads 0] ni {scan_in scan_out})} {
      lappend reasons "$name/QN: loads [join [lrange $loads 0 3] {, }], not the next chain element alone"
    }
  }
  return $reasons
}

# Judge the whole request before touching the database
set refused {}
foreach inst $targets {
  lappend refused {*}[not_unused_spare_flop $inst]
}
if {![llength $targets]} {
  lappend refused "the request leaves no instance to remove"
}
if {[llength $refused]} {
  foreach reason $refused {
    say "  $reason"
  }
  say "REMOVE SPARE FLOPS STOP: [llength $refused] findings against the request, nothing removed"
  finish 1
}

# Remove each flop. The loads of its QN net move to its SI net, so that the
# element before it drives the element after it, and scan_en = 0 leaves the
# function as it was. A joined chain net keeps no wiring, since its wires no
# longer reach the moved pins.
set joined {}
foreach inst $targets {
  set name [$inst getName]
  set scan_net [[$inst findITerm SI] getNet]
  set chain_net [[$inst findITerm QN] getNet]
  if {$chain_net ne "NULL"} {
    set moved {}
    foreach iterm [$chain_net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      $iterm disconnect
      $iterm connect $scan_net
      lappend moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$chain_net getBTerms] {
      $bterm disconnect
      $bterm connect $scan_net
      lappend moved [$bterm getName]
    }
    say "remove_spare_flops: $name removed, [join $moved {, }] from [$chain_net getName] to [$scan_net getName]"
    set joined [lmap net_name $joined {expr {$net_name eq [$chain_net getName] ? [$scan_net getName] : $net_name}}]
    lappend joined [$scan_net getName]
  } else {
    say "remove_spare_flops: $name removed, QN open"
  }
  odb::dbInst_destroy $inst
  if {$chain_net ne "NULL"} {
    $chain_net setDoNotTouch 0
    odb::dbNet_destroy $chain_net
  }
}

# Check that every joined net has one driver, and drop its wiring
set faults {}
set joined [lsort -unique $joined]
foreach net_name $joined {
  set net [$block findNet $net_name]
  set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]]
  incr drivers [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}}]]
  if {$drivers != 1 && [$net getName] ne "scan_in_tie"} {
    lappend faults "[$net getName]: $drivers drivers after the removal"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {[llength $faults]} {
  foreach fault $faults {
    say "  $fault"
  }
  say "REMOVE SPARE FLOPS STOP: [llength $faults] chain nets without a single driver"
  finish 1
}

# Write the stand-in database and netlist
write_db $folder/standin.odb
write_verilog -remove_cells $netlist_removed_cells $folder/standin.v
set left [llength [lmap inst [$block getInsts] {expr {[string match spare_*_flop_* [$inst getName]] ? $inst : [continue]}}]]
say "REMOVE SPARE FLOPS DONE: [llength $targets] spare flops removed, $left left, [llength $joined] chain nets joined; wrote $folder/standin.odb and standin.v"
finish 0
