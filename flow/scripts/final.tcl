set stage_input route_eco
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] kit_rc.tcl]

# filler cells, then the outputs, ahead of extraction, which drops the router's patches
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# abstract: the occupied layers come out as the bounding box, notch included, so each is cut back to the l
write_abstract_lef -bloat_occupied_layers $build/final_box.lef
set box_file [open $build/final_box.lef]
set abstract [read $box_file]
close $box_file
set l_rects [format "RECT  0 0 %s %s ;\n     RECT  %s %s %s %s ;" $notch_width $die_height \
  $notch_width $notch_height $die_width $die_height]
regsub -all {RECT +0 0 [0-9.]+ [0-9.]+ ;} $abstract $l_rects clipped
if {$clipped eq $abstract} {
  error "the abstract has no bounding-box obstruction to clip"
}
set lef_file [open $build/final.lef w]
puts -nonewline $lef_file $clipped
close $lef_file

# routed timing on extracted parasitics
set ::clock_tree_built 1
read_sdc flow/constraints/vdv_func.sdc
# the extracted parasitics reach each timing corner only through a spef read for that corner; left in the session,
# they time the clock tree 1.6 ns early at ss
kit_extract $build/final
kit_read_spef $build/final
# the port budgets count from the tree's mean arrival as measured when the constraints are read, so they are read
# again on the extracted parasitics, and the parasitics once more after them
read_sdc flow/constraints/vdv_func.sdc
kit_read_spef $build/final
report_slack "routed"
report_port_registers
report_sram_clocks
report_check_types -max_slew -max_capacitance -max_fanout -violators
