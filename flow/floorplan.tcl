# Floorplan stage
source flow/mannar_rvd/setup.tcl
source flow/lib.tcl

read_platform
read_verilog $build_dir/1_synth.v
link_design $design

source flow/mannar_rvd/floorplan.tcl

report_design_area
save_stage 1_floorplan
