# Scan flop swap stage
source flow/mannar_rvd/setup.tcl
source flow/lib.tcl

load_stage 2_pdn
set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster $scan_flop]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "no net $scan_enable_port"
}

# Give each constant input of the netlist its own tie cell
lassign $tie_low tie_cell tie_pin
repair_tie_fanout $tie_cell/$tie_pin
lassign $tie_high tie_high_cell tie_high_pin
repair_tie_fanout $tie_high_cell/$tie_high_pin

# Tie every scan input to one cell until the chains are stitched. The net is
# kept from repair, since it is removed with the chains.
set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_in_tie]
set tie_net [odb::dbNet_create $block scan_in_tie]
[$tie findITerm $tie_pin] connect $tie_net

# Swap each plain flop for its scan twin under the same name
set flops [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop_plain} continue
  set inst
}]
foreach inst $flops {
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $tie_net
}
$tie_net setDoNotTouch 1
puts "Swapped [llength $flops] flops to $scan_flop"

# Check that no plain flop is left beside the reset synchronizers
set left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && $master ne "DFFASRHQNx1_ASAP7_75t_L"} {
    incr left
  }
}
if {$left > 0} {
  error "$left flops without a scan twin"
}

global_connect
report_design_area
save_stage 3_scan
