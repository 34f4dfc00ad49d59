# Bad copy for the spare-cell check

# Read the plan and the database
source flow/mannar_rvd/setup.tcl
source flow/mannar_rvd/spares.tcl
source flow/mannar_rvd/spare_sites.tcl
set database $::env(SPARE_CELLS_ODB)
set folder $::env(SPARE_CELLS_BAD)
puts "spare_cells_bad: reading $database"
read_db $database
set block [ord::get_db_block]

# Choose the plan's last cluster to remove and a NAND2 input of its first
# to float
set removed [lindex $spare_sites end 0]
set floated [lindex $spare_sites 0 0]
set gate [$block findInst spare_${floated}_nand2_0]
if {$gate eq "NULL" || $removed eq $floated} {
  error "no spare_${floated}_nand2_0 or a single cluster, so no bad copy"
}

# Float one input, keeping its dont_touch marks
set pin [lindex [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} \
  [lmap iterm [$gate getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] 0]
set net [$pin getNet]
set net_touch [$net isDoNotTouch]
set gate_touch [$gate isDoNotTouch]
$net setDoNotTouch 0
$gate setDoNotTouch 0
$pin disconnect
$net setDoNotTouch $net_touch
$gate setDoNotTouch $gate_touch
set floated_pin [$gate getName]/[[$pin getMTerm] getName]
puts "spare_cells_bad: left $floated_pin floating"

# Remove the cluster. A removed flop's chain link passes to the flop's
# scan input net, so the chain stays whole.
set count 0
set nets {}
foreach inst [$block getInsts] {
  if {![string match spare_${removed}_* [$inst getName]]} {
    continue
  }
  $inst setDoNotTouch 0
  if {[[$inst getMaster] getName] eq $scan_flop} {
    set scan_net [[$inst findITerm SI] getNet]
    set chain_net [[$inst findITerm QN] getNet]
    [$inst findITerm SI] disconnect
    [$inst findITerm QN] disconnect
    if {$chain_net ne "NULL"} {
      foreach iterm [$chain_net getITerms] {
        $iterm disconnect
        $iterm connect $scan_net
      }
      lappend nets $chain_net
    }
  } elseif {[string match spare_${removed}_tie_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  odb::dbInst_destroy $inst
  incr count
}
if {$count == 0} {
  error "cluster $removed has no cells, so no bad copy"
}
foreach net $nets {
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
}
puts "spare_cells_bad: removed cluster $removed, $count cells"

# Write the copy and the lines that the check must give
write_db $folder/spare_cells_bad.odb
set stream [open $folder/expected.txt w]
puts $stream "cluster $removed missing"
puts $stream "$floated_pin: floating"
close $stream
puts "spare_cells_bad: wrote $folder/spare_cells_bad.odb"
