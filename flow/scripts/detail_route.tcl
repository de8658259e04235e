set stage_input grouted
source [file join [file dirname [info script]] open.tcl]

file mkdir $build/reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $detail_route_iterations \
  -save_guide_updates -verbose 1

# antennas left by the routed wires get diodes and a second, incremental pass
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
for {set round 1} {$round <= 1} {incr round} {
  if {[check_antennas -report_file $build/reports/antenna_$round.rpt] == 0} {
    break
  }
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  detailed_placement
  global_connect
  detailed_route -output_drc $build/reports/route_drc_$round.rpt -droute_end_iter $detail_route_iterations -save_guide_updates -verbose 1
}
check_antennas -report_file $build/reports/antenna.rpt

write_db $build/routed.odb
