# deliberate test fault: turns one sram of the placed database upside down,
# which the floorplan check must reject
read_db build/flow/placed.odb
set names [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8" ? [$inst getName] : [continue]}
}]
set sram [[ord::get_db_block] findInst [lindex [lsort -dictionary $names] 0]]
$sram setPlacementStatus PLACED
$sram setOrient R180
$sram setPlacementStatus FIRM
write_db build/flow/placed.odb
