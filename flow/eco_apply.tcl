# ECO stage on the routed database: apply the listed cell swaps
source flow/mannar_rvd/setup.tcl
source flow/lib.tcl

load_stage 6_route
set block [ord::get_db_block]
set stream [open $build_dir/reports/6_eco_swaps.tcl]
while {[gets $stream line] >= 0} {
  lassign $line name master
  # The timer's names leave out the database's escapes of brackets
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  puts "eco: swapped $name to $master"
}
close $stream
save_stage 6_eco
