set stage_input scanned
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]
source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] weak_drivers.tcl]
read_sdc flow/constraints/vdv_func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

# one tree for each clock, sram clock pins included
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
place_clock_gates
detailed_placement
# the sram clock pins and the clock-gate inputs form the builder's macro tree. Left to itself it makes 28 clusters up
# to 1,366 um across and stops after one level, so each level-one net reached 14 buffers over half the die. Pairs
# within 100 um give about 65 sinks and three levels
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable -balance_levels -repair_clock_nets \
  -macro_clustering_size 2 -macro_clustering_max_diameter 100

# the builder's latency balancing chains delay buffers onto whole branches without narrowing the spread of
# arrivals here, and they cost a quarter more hold buffers, so each chain is bypassed and removed
set block [ord::get_db_block]
set delay_buffers 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr delay_buffers
}
puts "tree delay buffers removed: $delay_buffers"

source [file join [file dirname [info script]] clock_pin_buffer.tcl]
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

set sram_clocks 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin {clk0 clk1} {
      set net [[$inst findITerm $pin] getNet]
      if {[llength [$net getBTerms]] == 0} {
        incr sram_clocks
      }
    }
  }
}
puts "sram clock pins on the tree: $sram_clocks"

# port delays now count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc flow/constraints/vdv_func.sdc
# scan_en and test_mode are left free so that shift and test paths get hold repair too
unset_case_analysis [get_ports {scan_en test_mode}]
replace_weak_drivers
estimate_parasitics -placement
report_slack "after the tree"
report_port_registers
advance_port_registers core_clk
advance_port_registers fabric_clk
balance_port_registers core_clk $port_balance_rounds
balance_port_registers fabric_clk $port_balance_rounds
report_port_registers

# setup first, then hold at both corners
# routed nets came out up to 2.6 times the slew estimated here, so repair leaves a margin
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100 -verbose
repair_timing -hold -setup_margin $hold_setup_margin -hold_margin $hold_repair_margin -verbose
repair_timing -hold -hold_margin $hold_repair_margin -verbose
detailed_placement
check_placement -verbose
global_connect
check_supplies

# figures in functional mode, as sign-off reads them
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_slack "after repair"
report_port_registers
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/cts.odb
