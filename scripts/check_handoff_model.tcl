set handoff $::env(HANDOFF_DIR)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set failures 0

proc expect {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

# the block as the chip sees it: its abstract and one timing model per corner
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $handoff/vdv.lef
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $handoff/vdv_$corner.lib
}

# a top level that holds one instance, with every model pin on a port of its own name
set widths {}
set directions {}
foreach pin [get_lib_pins $::env(HANDOFF_NAME)_[lindex $corners 0]/vdv/*] {
  if {[$pin is_bus]} {
    continue
  }
  set name [get_name $pin]
  set index -1
  regexp {^(\w+)\[(\d+)\]$} $name -> name index
  dict set directions $name [get_property $pin direction]
  dict set widths $name [expr {max([expr {[dict exists $widths $name] ? [dict get $widths $name] : 0}], $index + 1)}]
}
set declarations {}
set connections {}
dict for {name width} $widths {
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  lappend declarations "  [dict get $directions $name] $range$name;"
  lappend connections "    .$name\($name\)"
}
set top_file $handoff/model_top.v
set output [open $top_file w]
puts $output "module vdv_top ([join [dict keys $widths] {, }]);"
puts $output [join $declarations "\n"]
puts $output "  vdv u_block (\n[join $connections ",\n"]\n  );"
puts $output "endmodule"
close $output
read_verilog $top_file
link_design vdv_top
file delete $top_file

# the mode's clocks, propagated through the model's insertion delay, and the ports timed from the clock edge
set input [open $handoff/vdv_func.sdc]
foreach line [split [read $input] "\n"] {
  if {[regexp {^create_clock } $line]} {
    eval $line
  }
}
close $input
set_propagated_clock [all_clocks]
set core_ports [get_ports {cam_* axi_* rec_*}]
set fabric_ports [get_ports {ahb_*}]
set_input_delay 0 -clock core_clk [get_ports -filter "direction == input" {cam_* axi_* rec_*}]
set_output_delay 0 -clock core_clk [get_ports -filter "direction == output" {axi_* rec_*}]
set_input_delay 0 -clock fabric_clk [get_ports -filter "direction == input" {ahb_*}]
set_output_delay 0 -clock fabric_clk [get_ports -filter "direction == output" {ahb_*}]

# a few arcs at each corner
set figures {}
foreach corner $corners {
  foreach {kind port} {setup cam_valid setup rec_ready hold rec_ready output axi_arvalid output ahb_hreadyout} {
    if {$kind eq "output"} {
      set path [lindex [find_timing_paths -corner $corner -path_delay max -to [get_ports $port]] 0]
      set value [sta::time_sta_ui [$path data_arrival_time]]
    } else {
      set side [expr {$kind eq "setup" ? "max" : "min"}]
      set path [lindex [find_timing_paths -corner $corner -path_delay $side -from [get_ports $port]] 0]
      set value [sta::time_sta_ui [$path margin]]
    }
    dict set figures $kind/$port $corner $value
  }
  report_checks -corner $corner -path_delay max -to [get_ports axi_arvalid] -format full_clock_expanded
  report_checks -corner $corner -path_delay min -from [get_ports rec_ready] -format full_clock_expanded
}

# each corner is its own: slower corners give longer arcs
puts [format "%-24s %12s %12s %12s" arc {*}$corners]
dict for {arc values} $figures {
  lassign [lmap corner $corners {dict get $values $corner}] slow typical fast
  puts [format "%-24s %12.3f %12.3f %12.3f" $arc $slow $typical $fast]
}
foreach arc {output/axi_arvalid output/ahb_hreadyout} {
  lassign [lmap corner $corners {dict get $figures $arc $corner}] slow typical fast
  expect {$slow > $typical && $typical > $fast} "clock to $arc falls from ss to tt to ff"
}

if {$failures} {
  puts "model check: $failures failed"
  exit 1
}
puts "model check: all passed"
