set stage_input grouted
source [file join [file dirname [info script]] open.tcl]

file mkdir $build/reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
detailed_route -output_drc $build/reports/route_drc.rpt -save_guide_updates -verbose 1
check_antennas -report_file $build/reports/antenna.rpt

write_db $build/routed.odb
