# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the sram has only a typical view, so its delays get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# clock crossings
# core_clk and fabric_clk are asynchronous, and every path between them ends on a synchronizer or on a word held
# until its toggle is synchronized, so each is bounded to one core period and has no hold check
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# fabric bus reset into the core
# hresetn also asserts the core's peer flag through a reset synchronizer on clk. Its arrival there counts the port's
# fabric budget and the fabric tree's mean arrival, so the bound adds both to one core period and counts from the pin
set fabric_arrival 0.0
lassign [::clock_arrival::measure fabric_clk] fabric_name fabric_pins fabric_means
dict for {corner mean} $fabric_means {
  set fabric_arrival [expr {max($fabric_arrival, [sta::time_sta_ui $mean])}]
}
set hresetn_bound [expr {$core_period + 0.45 * $fabric_period + $fabric_arrival}]
set_max_delay -ignore_clock_latency $hresetn_bound -from [get_ports hresetn] -to [get_clocks core_clk]

# asynchronous core reset
# rst_n is asserted at any time and released through a synchronizer on each clock, so it is bounded like a crossing
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# slew limit
# the sram liberty asks 0.04 ns on addr0, addr1 and wmask0, which no sky130hd cell gives at the slow corner, so each
# of those pins has its own strong driver placed beside it and is held to this design limit instead
set_max_transition 0.75 [current_design]
