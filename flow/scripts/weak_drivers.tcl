# an a2111oi_1 is slower at ss than the repair's slew target even into one register input, and repair_design then
# chained repeaters onto its 10 um net without end (4,387 before the stack ran out). Such cells are upsized and kept
# out from the clock stage on
set weak_drivers {sky130_fd_sc_hd__a2111oi_0 sky130_fd_sc_hd__a2111oi_1}
set weak_driver_replacement sky130_fd_sc_hd__a2111oi_2

proc replace_weak_drivers {} {
  set replaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::weak_drivers} {
      replace_cell [$inst getName] $::weak_driver_replacement
      incr replaced
    }
  }
  foreach master $::weak_drivers {
    set_dont_use [get_lib_cells */$master]
  }
  puts "weak drivers upsized: $replaced"
}
