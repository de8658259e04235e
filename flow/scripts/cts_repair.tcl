set stage_input cts_tree
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] port_registers.tcl]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

# constraints on the built tree, as the tree stage read them
set ::clock_tree_built 1
read_sdc flow/constraints/vdv_func.sdc
estimate_parasitics -placement
read_sdc flow/constraints/vdv_func.sdc
# scan_en and test_mode are left free so that shift and test paths get hold repair too
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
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
