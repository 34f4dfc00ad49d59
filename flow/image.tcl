# Layout picture of a stage
source flow/mannar_rvd/setup.tcl
set stage 4_place
if {[info exists ::env(IMAGE_STAGE)]} {
  set stage $::env(IMAGE_STAGE)
}

read_db $build_dir/$stage.odb

# List the outlines of cells, macros, halos and density bands in um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes $build_dir/${stage}_boxes.txt
set stream [open $boxes w]
proc box_line {kind box} {
  upvar dbu dbu
  return "$kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
puts $stream [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  } elseif {[$master isBlock]} {
    puts $stream [box_line macro [$inst getBBox]]
  } elseif {[string match *SL [$master getName]]} {
    puts $stream [box_line slvt [$inst getBBox]]
  } else {
    puts $stream [box_line cell [$inst getBBox]]
  }
}
foreach blockage [$block getBlockages] {
  puts $stream [box_line band [$blockage getBBox]]
}
close $stream

exec klayout -b -r flow/image.py -rd boxes=$boxes -rd image=$build_dir/reports/$stage.png >@ stdout 2>@ stderr
