# Detailed routing stage
source flow/mannar_rvd/setup.tcl
source flow/lib.tcl
source flow/mannar_rvd/backend.tcl

load_stage 6_grt

# Fill every gap in the rows with decap, then filler, before the router runs,
# so that no cell added later sits against a routed wire
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build_dir/reports/6_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
save_stage 6_route

# Count what the router left
set violations 0
if {[file exists $build_dir/reports/6_route_drc.rpt]} {
  set stream [open $build_dir/reports/6_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $stream]]
  close $stream
}
puts "Router violations: $violations"
