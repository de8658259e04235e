set stage_input scanned
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] weak_drivers.tcl]
read_sdc flow/constraints/vdv_func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

# planned trees (specification, section Clock tree): leaves, branches, gate drivers, taps and repeated lines from
# each clock pin buffer, then delay buffers in front of the early branches
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
place_clock_gates
detailed_placement
source [file join [file dirname [info script]] clock_pin_buffer.tcl]
set block [ord::get_db_block]
build_clock_tree [$block findNet clk_root] core $core_clock_levels
build_clock_tree [$block findNet hclk_root] fabric $fabric_clock_levels
detailed_placement
set ::clock_tree_built 1
read_sdc flow/constraints/vdv_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
for {set round 1} {$round <= $clock_pad_rounds} {incr round} {
  pad_early_groups core_clk $clock_pad_allowance $clock_pad_cells
  pad_early_groups fabric_clk $clock_pad_allowance $clock_pad_cells
  detailed_placement
  estimate_parasitics -placement
}
report_clock_skew

set sram_clocks 0
foreach inst [$block getInsts] {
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
