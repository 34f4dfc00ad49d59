# Power grid stage
source flow/mannar_rvd/setup.tcl
source flow/lib.tcl

load_stage 1_floorplan
source flow/mannar_rvd/pdn.tcl

# Check every supply reaches the grid
check_power_grid -net $power_net
check_power_grid -net $ground_net
save_stage 2_pdn
