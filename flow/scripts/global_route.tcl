set stage_input cts
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set ::clock_tree_built 1
read_sdc flow/constraints/vdv_func.sdc

# layer adjustments are set here and not at placement, where the placer would read them as congestion
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

# the router drops the tree's wide-spacing rule net by net, each after a full set of congestion passes,
# so the rule is taken off every clock net beforehand
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# the gcells at the srams' pin edges have no met1 or met2 capacity, so a little overflow remains there; it is
# judged from the congestion report, and the detailed router sees the real obstructions
file mkdir $build/reports
global_route -congestion_iterations $congestion_iterations -allow_congestion \
  -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "at global route"
report_port_registers

# antennas, with diodes where a jumper is not enough
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin -allow_congestion
global_connect
check_placement -verbose
check_supplies

estimate_parasitics -global_routing
report_slack "after antenna repair"

write_db $build/grouted.odb
