# Hand-off views, one corner a session
source flow/mannar_rvd/setup.tcl
source flow/lib.tcl
source flow/mannar_rvd/backend.tcl
set view $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir

# Write the abstract, the netlist and the functional constraints as read on the built tree
if {$view eq "abstract"} {
  read_platform
  read_db $build_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  write_verilog -remove_cells $netlist_removed_cells $views_dir/$design.v
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  write_sdc -no_timestamp $views_dir/$design.sdc
  puts "Wrote $views_dir/$design.lef, $design.v and $design.sdc"
  exit
}

# Read one corner, with sign-off's slow or fast macro derate
read_platform $view
read_db $build_dir/6_final.odb
set ::SIGNOFF_ROLE [dict get {ss slow ff fast} $view]
set ::clock_tree_built 1

# Read the functional constraints without their driving cells, because the
# timing model would count the clock port's driver into every arc
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
read_spef $build_dir/6_final.$view.spef
write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
file copy -force $build_dir/6_final.$view.spef $views_dir/$design.$view.spef
puts "Wrote $views_dir/${design}_$view.lib and $design.$view.spef"
