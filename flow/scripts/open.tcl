source [file join [file dirname [info script]] settings.tcl]

set build $::env(BUILD)
set sc_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib $build/views/${sram_master}_TT_1p8V_25C.lib

# timing views, the sram by its typical view at both corners
define_corners slow fast
read_liberty -corner slow $sc_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $sc_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $sram_lib

read_db $build/$stage_input.odb
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells */$pattern]
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# every supply pin on a supply net
proc check_supplies {} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr loose
      }
    }
  }
  if {$loose} {
    error "$loose supply pins are unconnected"
  }
}
