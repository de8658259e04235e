source [file join [file dirname [info script]] settings.tcl]

set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)

# the kit's rules come as one file per corner, each holding a single model (index 0)
set rules_corner [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules_corner.calibre

source [file join [file dirname [info script]] kit_rc.tcl]
read_db $::env(HANDOFF_FROM)/final.odb
# the kit's contact and via resistances, which the flow's technology lef leaves out
puts "cut resistances in ohms: [kit_cut_resistances]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $handoff/vdv_$corner.spef
