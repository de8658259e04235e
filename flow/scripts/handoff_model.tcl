source [file join [file dirname [info script]] settings.tcl]

set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
set sc_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# one corner per session, since with several loaded the model takes the slow delays at every corner
read_liberty $sc_lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(BUILD)/views/${sram_master}_TT_1p8V_25C.lib
read_db $::env(HANDOFF_FROM)/final.odb
read_spef $handoff/vdv_$corner.spef

# the functional constraints without their driving cells, whose delay the model would add to every arc
set input [open $handoff/vdv_func.sdc]
set constraints [string map [list "\\\n" " "] [read $input]]
close $input
set model_constraints {}
foreach line [split $constraints "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    lappend model_constraints $line
  }
}
set model_sdc $handoff/model_func_$corner.sdc
set output [open $model_sdc w]
puts $output [join $model_constraints "\n"]
close $output
read_sdc $model_sdc
file delete $model_sdc

set raw_model $handoff/model_$corner.lib
write_timing_model -library_name $::env(HANDOFF_NAME)_$corner -cell_name vdv $raw_model

# write_timing_model gives the supply ports as plain inputs and the area of the cells, so both are replaced by
# supply pins and the footprint of the l
set input [open $raw_model]
set model [read $input]
close $input
file delete $raw_model
set footprint [expr {$die_width * $die_height - ($die_width - $notch_width) * $notch_height}]
if {![regexp {nom_voltage *: *([0-9.]+);} $model -> supply_voltage]} {
  error "the model has no nominal voltage"
}
set edits [list \
  {area : [0-9.]+ *\n} [format "area : %.3f ;\n" $footprint] \
  {(nom_voltage *: *[0-9.]+;\n)} "\\1  voltage_map (VPWR, $supply_voltage);\n  voltage_map (VGND, 0.0);\n" \
  {pin\("VPWR"\) \{[^\}]*\}} "pg_pin(\"VPWR\") \{\n      voltage_name : VPWR;\n      pg_type : primary_power;\n    \}" \
  {pin\("VGND"\) \{[^\}]*\}} "pg_pin(\"VGND\") \{\n      voltage_name : VGND;\n      pg_type : primary_ground;\n    \}"]
foreach {pattern replacement} $edits {
  if {![regsub $pattern $model $replacement model]} {
    error "the model has no match for $pattern"
  }
}
set output [open $handoff/vdv_$corner.lib w]
puts -nonewline $output $model
close $output
