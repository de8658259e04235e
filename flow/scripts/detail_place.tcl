set stage_input 6_global
source [file join [file dirname [info script]] open.tcl]
read_sdc flow/constraints/vdv_func.sdc

# the sram drivers and capture registers stay where the floorplan stage put them, except one that repair resized
# onto a neighbour, which is legalised with the rest
set spans [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set released 0
dict for {row_y cells} $spans {
  set previous {}
  foreach cell [lsort -integer -index 0 $cells] {
    if {[llength $previous] && [lindex $cell 0] < [lindex $previous 1]} {
      foreach inst [list [lindex $previous 2] [lindex $cell 2]] {
        if {[$inst getPlacementStatus] eq "FIRM"} {
          $inst setPlacementStatus PLACED
          incr released
        }
      }
    }
    if {![llength $previous] || [lindex $cell 1] > [lindex $previous 1]} {
      set previous $cell
    }
  }
}
puts "fixed cells released for legalisation: $released"

# legal rows, then shorter wires by mirroring
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

write_db $build/placed.odb
write_def $build/placed.def
