set core_period 40.0
set fabric_period 40.0

# clocks
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name fabric_clk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift mode moves every chain one bit a cycle
set_case_analysis 1 [get_ports scan_en]
# test_mode hands both reset pins straight to their domains
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] vdv_common.sdc]
source [file join [file dirname [info script]] vdv_interfaces.sdc]
