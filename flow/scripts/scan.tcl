set stage_input 2_floorplan
source [file join [file dirname [info script]] open.tcl]

# every flip-flop becomes its scan twin; chains are stitched after global placement
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
scan_replace

set plain {}
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {[regexp {^sky130_fd_sc_hd__(dfxtp|dfrtp|dfstp|dfrbp|dfbbp|edfxtp|dfxbp|dfsbp)_} $cell]} {
    lappend plain [get_full_name $inst]
  }
}
if {[llength $plain]} {
  error "[llength $plain] flip-flops have no scan twin, for example [lrange $plain 0 4]"
}

write_db $build/3_scan.odb
