# Final stage: database, DEF, netlist and parasitics
source flow/mannar_rvd/setup.tcl
source flow/lib.tcl
source flow/mannar_rvd/backend.tcl

load_stage 6_eco
global_connect
check_placement -verbose

# Write the database and the DEF before extraction, which drops the router's patches
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells $netlist_removed_cells $build_dir/6_final.v

# Extract and time each corner with its own parasitics
set ::clock_tree_built 1
read_constraints
define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {ss ff} {
  write_spef $build_dir/6_final.$corner.spef
}
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_final.$corner.spef
}
report_stage 6_final
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1 > $build_dir/reports/6_final_setup_path.txt
report_checks -path_delay min -corner ff -digits 1 > $build_dir/reports/6_final_hold_path.txt
report_checks -path_delay min -corner ss -digits 1 > $build_dir/reports/6_final_hold_path_ss.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/6_final_electrical.txt
