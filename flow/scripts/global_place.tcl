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

# the core side of the fabric crossing, the registers behind its three core-clock gates, is held near the middle
# of the logic, because left beside the fabric pins it lay 2.1 to 2.5 mm from clk and set the clock tree's latest
# branches (specification, section Clock tree). Its paths from the fabric side are bounded by a core period
set block [ord::get_db_block]
set region [odb::dbRegion_create $block crossing_core]
$region setRegionType INCLUSIVE
lassign $crossing_core_box x0 y0 x1 y1
odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] \
  [ord::microns_to_dbu $y1]
set group [odb::dbGroup_create $region crossing_core]
foreach name $crossing_core_gates {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "no clock gate $name"
  }
  $group addInst $gate
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $gate} {
      $group addInst [$iterm getInst]
    }
  }
}
puts "crossing core side: [llength [$group getInsts]] cells held in $crossing_core_box"

# timing-driven global placement, then electrical repair
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
global_connect
check_supplies

write_db $build/6_global.odb
