set stage_input 5_pdn
source [file join [file dirname [info script]] open.tcl]
read_sdc flow/constraints/vdv_func.sdc
# the test pins are left free here, so that repair buffers scan_en and test_mode and times the test paths too
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

# constraints hold every endpoint
# the scan pins of unstitched flops are left out until the chains are stitched
set untimed {}
foreach problem [sta::check_timing_cmd 0 0 0 1 1 1 1] {
  foreach name [lrange $problem 1 end] {
    if {![regexp {/(SCD|SCE)$} $name]} {
      lappend untimed "[lindex $problem 0] $name"
    }
  }
}
if {[llength $untimed]} {
  error "the constraints leave these untimed: [lrange $untimed 0 20]"
}

# a buffer at every port, and ties next to their loads
buffer_ports
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO

# timing-driven global placement, then electrical repair
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
global_connect
check_supplies

write_db $build/6_global.odb
