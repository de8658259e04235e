set stage_input $::env(EXTRACT_STAGE)
source [file join [file dirname [info script]] open.tcl]

# in a session of its own, since extraction drops the router's patches from the database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $build/$stage_input.spef
