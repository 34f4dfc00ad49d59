# Flow constraints

set_units -time ps -capacitance fF

# Clocks
set core_period 909
set apb_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]

# Leave scan_en and test_mode free, unlike the sign-off modes, which hold them
# by case analysis. The flow then buffers the scan enable and repairs hold on
# the shift paths, and times the reset bypass of test mode.
set rvd_mode func
source constraints/common.sdc

# Hang at most 64 loads on one driver. Repair gave one buffer 105 loads in
# run speed-3, which the global routing estimate put well under the slew
# target and extraction read at 327.9 ps at FF.
set_max_fanout 64 [current_design]

# Bound the scan enable and test mode by the shift period, and drop their hold
# checks. Both are static while the tester runs a mode, and each sign-off mode
# holds them by case analysis, but left free here they would be timed at the
# core_clk period and under the crossing bounds.
set_max_delay 10000 -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]
