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

# the core side of the fabric crossing, the registers behind its three core-clock gates, is drawn into a box near
# the middle of the logic, because left beside the fabric pins it lay 2.1 to 2.5 mm from clk and set the clock
# tree's latest branches (specification, section Clock tree). Its paths from the fabric side are bounded by a core
# period. The placer's regions diverged here (GPL-0304), so the cells are moved after global placement, keeping
# their order, and legalized with the rest
set block [ord::get_db_block]
set crossing_cells {}
foreach name $crossing_core_gates {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "no clock gate $name"
  }
  lappend crossing_cells $gate
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend crossing_cells [$iterm getInst]
    }
  }
}
set xs [lmap inst $crossing_cells {lindex [$inst getLocation] 0}]
set ys [lmap inst $crossing_cells {lindex [$inst getLocation] 1}]
set x_low [tcl::mathfunc::min {*}$xs]
set y_low [tcl::mathfunc::min {*}$ys]
set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_low)}]
set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_low)}]
lassign [lmap value $crossing_core_box {ord::microns_to_dbu $value}] box_x0 box_y0 box_x1 box_y1
foreach inst $crossing_cells x $xs y $ys {
  $inst setLocation [expr {$box_x0 + ($x - $x_low) * ($box_x1 - $box_x0) / $width}] \
    [expr {$box_y0 + ($y - $y_low) * ($box_y1 - $box_y0) / $height}]
}
puts "crossing core side: [llength $crossing_cells] cells moved into $crossing_core_box from a box of\
 [ord::dbu_to_microns $width] x [ord::dbu_to_microns $height] um"
estimate_parasitics -placement
repair_design
global_connect
check_supplies

write_db $build/6_global.odb
