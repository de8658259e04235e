set corner $::env(ECO_CORNER)
source flow/scripts/kit_rc.tcl
read_db $::env(ECO_DATABASE)
# the kit's contact and via resistances, which the flow's technology lef leaves out
puts "cut resistances in ohms: [kit_cut_resistances]"

# the kit's extraction rules, maximum rc at the slow corner and minimum at the fast one
set rules [dict get {ss max tt nom ff min} [string range $corner 0 1]]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $::env(ECO_SPEF)
