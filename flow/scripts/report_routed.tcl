set stage_input $::env(REPORT_STAGE)
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] kit_rc.tcl]

# routed timing on the stage's own extraction, read for each corner
set ::clock_tree_built 1
read_sdc flow/constraints/vdv_func.sdc
kit_read_spef $build/$stage_input
# the port budgets count from the tree's mean arrival as measured when the constraints are read, so they are read
# again on the extracted parasitics, and the parasitics once more after them
read_sdc flow/constraints/vdv_func.sdc
kit_read_spef $build/$stage_input
report_slack $stage_input
report_port_registers
report_sram_clocks
foreach corner {slow fast} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner
}
