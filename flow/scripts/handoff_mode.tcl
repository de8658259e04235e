source [file join [file dirname [info script]] settings.tcl]

set mode $::env(HANDOFF_MODE)
set handoff $::env(HANDOFF_DIR)
set sc_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib $::env(BUILD)/views/${sram_master}_TT_1p8V_25C.lib
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $sc_lib_dir/sky130_fd_sc_hd__$corner.lib
  read_liberty -corner $corner $sram_lib
}
read_db $::env(HANDOFF_FROM)/final.odb
foreach corner $corners {
  read_spef -corner $corner $handoff/vdv_$corner.spef
}

# the mode's constraints as read on the routed layout, with the reference registers of the port delays resolved,
# so that the written file needs no script of the project
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $handoff/vdv_$mode.sdc

# port timing against each interface's budget, at every corner, counted from the clock's mean arrival at the registers
set lines {}
foreach clock {core_clk fabric_clk} {
  foreach corner $corners {
    lappend lines [format "mean arrival of %s at %s: %.3f ns" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
set interfaces {camera {cam_*} axi4 {axi_*} records {rec_*} ahb-lite {ahb_* hresetn} scan {scan_in* scan_out*}}
lappend lines [format "%-9s %-6s %-13s %10s %10s" interface ports corner setup_ns hold_ns]
foreach {interface patterns} $interfaces {
  foreach direction {input output} {
    set ports [get_ports -quiet -filter "direction == $direction" $patterns]
    if {[llength $ports] == 0} {
      continue
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach corner $corners {
      set slacks {}
      foreach path_delay {max min} {
        set paths [find_timing_paths $side $ports -corner $corner -path_delay $path_delay]
        if {[llength $paths]} {
          lappend slacks [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]]
        } else {
          lappend slacks none
        }
      }
      lappend lines [format "%-9s %-6s %-13s %10s %10s" $interface $direction $corner {*}$slacks]
    }
  }
}

# port paths through an sram, whose only timing view is typical
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *]]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set through_sram 0
foreach selection [list [list -from $inputs -to $sram_pins] [list -from $inputs -through $sram_pins] \
  [list -from $sram_pins -to $outputs] [list -through $sram_pins -to $outputs]] {
  incr through_sram [llength [find_timing_paths {*}$selection -path_delay max]]
}
lappend lines "port paths through an sram: $through_sram"

set output [open $handoff/vdv_${mode}_ports.rpt w]
puts $output [join $lines "\n"]
close $output
puts [join $lines "\n"]
