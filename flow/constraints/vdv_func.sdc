if {![info exists core_period]} {
  set core_period 11.904
}
set fabric_period 20.0

# clocks
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name fabric_clk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 0.357 [get_clocks core_clk]
set_clock_uncertainty -setup 0.600 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode holds scan shift and the test bypasses off
set_case_analysis 0 [get_ports scan_en]
# the reset synchronizers are in the path only while test_mode is low
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] vdv_common.sdc]
source [file join [file dirname [info script]] vdv_interfaces.sdc]
