set stage_input 6_global
source [file join [file dirname [info script]] open.tcl]
read_sdc flow/constraints/vdv_func.sdc

# the sram drivers and capture registers may have been resized in place, so they are legalised too
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# legal rows, then shorter wires by mirroring
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

write_db $build/placed.odb
write_def $build/placed.def
