# Scan shift mode

set_units -time ps -capacitance fF

# Clocks
set core_period 10000
set apb_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]

# Hold scan_en and test_mode high, so that every flop shifts and each logic
# reset comes straight from its port, which the tester drives during scan
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Shared constraints
set rvd_mode shift
source [file join [file dirname [info script]] common.sdc]
