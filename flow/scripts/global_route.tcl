set stage_input cts
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] weak_drivers.tcl]
replace_weak_drivers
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

# the route is kept when it overflows, so that the congestion report and the database show where, but the stage fails
# the router writes the congestion report only when some gcell overflows, so an old one is removed first
file mkdir $build/reports
file delete $build/reports/congestion.rpt
global_route -congestion_iterations $congestion_iterations -allow_congestion \
  -congestion_report_file $build/reports/congestion.rpt -verbose
set overflow_gcells 0
if {[file exists $build/reports/congestion.rpt]} {
  set report [open $build/reports/congestion.rpt]
  set overflow_gcells [regexp -all -line {^violation type:} [read $report]]
  close $report
}
puts "gcells with overflow: $overflow_gcells"
if {$overflow_gcells} {
  write_db $build/grouted_overflow.odb
  error "global route overflows in $overflow_gcells gcells, see reports/congestion.rpt"
}
estimate_parasitics -global_routing
# the port budgets count from the tree's mean arrival as the constraints measure it when they are read, so they are
# read again once the routed wires are estimated, and the estimate is then made again for the new constraints
read_sdc flow/constraints/vdv_func.sdc
estimate_parasitics -global_routing
report_slack "at global route"
report_port_registers

# slew and hold at the fast corner move with the routed wires, so both are repaired once more on the global routes
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -hold -setup_margin $hold_setup_margin -hold_margin $hold_repair_margin -verbose
repair_timing -hold -hold_margin $hold_repair_margin -verbose
global_route -start_incremental
detailed_placement
global_connect
file delete $build/reports/congestion_incremental.rpt
global_route -end_incremental -congestion_report_file $build/reports/congestion_incremental.rpt
if {[file exists $build/reports/congestion_incremental.rpt]} {
  write_db $build/grouted_overflow.odb
  error "the incremental global route overflows, see reports/congestion_incremental.rpt"
}
estimate_parasitics -global_routing
report_slack "after hold repair"

# antennas, with diodes where a jumper is not enough
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin -allow_congestion
global_connect
check_placement -verbose
check_supplies

estimate_parasitics -global_routing
report_slack "after antenna repair"

write_db $build/grouted.odb
