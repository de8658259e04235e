set signoff $::env(POWER_BUDGET_SIGNOFF)
set output $::env(POWER_BUDGET_OUTPUT)

# inputs of the sign-off's power run
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $signoff/power/macro0.lib
read_db $signoff/layout/final.odb
set spef $signoff/parasitics/tt_025C_1v80.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc
namespace eval ::so {}
source $signoff/activity/activity.tcl

set scene [sta::cmd_scene]
set file [open $output.part w]
proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}
# the annotation's own figures, since get_property rounds the duty to three places
proc activity {pin} {
  set ::so::activity([string map {\\ {} / .} [get_full_name $pin]])
}
proc capacitance {net kind} {
  format %.6g [expr {[$net $kind $::scene max] * 1e12}]
}

# the camera valid gives the workload's line count
puts $file [join [list port cam_valid {*}[activity [get_ports cam_valid]]] \t]

# clock nets from the ports down, through buffers, inverters and the CLK pin of clock gates
set passing {^sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|bufinv|buf|inv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$}
set queue {}
foreach {port clock} {clk core_clk hclk fabric_clk} {
  lappend queue [list [get_nets $port] $clock - - - [activity [get_ports $port]] 0]
}
set nets 0
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net clock driver cell input_net net_activity input_slew
  puts $file [join [list net [plain $net] $clock $driver $cell $input_net {*}$net_activity $input_slew \
    [capacitance $net pin_capacitance] [capacitance $net wire_capacitance]] \t]
  incr nets
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set inst [$pin instance]
    set load_cell [get_property $inst ref_name]
    set load_pin [get_property $pin lib_pin_name]
    set next ""
    set kind other
    if {[regexp $passing $load_cell]} {
      set next [get_pins -of_objects $inst -filter "direction == output"]
      set kind [expr {[$next net] eq "NULL" ? "dummy" : "tree"}]
    } elseif {[string match *dlclkp* $load_cell] && $load_pin eq "CLK"} {
      set next [get_pins -of_objects $inst -filter "lib_pin_name == GCLK"]
      set kind gate
    } elseif {[string match sky130_sram* $load_cell]} {
      set kind sram
    } elseif {$load_pin eq "CLK"} {
      set kind register
      set q [get_pins -of_objects $inst -filter "lib_pin_name == Q"]
      puts $file [join [list register [plain $inst] $load_cell [plain $net] {*}[activity $q]] \t]
    }
    puts $file [join [list load [plain $net] [plain $inst] $load_cell $load_pin $kind [get_property [$pin liberty_port] capacitance]] \t]
    if {$kind in {tree gate}} {
      lappend queue [list [$next net] $clock [plain $inst] $load_cell [plain $net] [activity $next] [get_property $pin slew_max]]
    }
  }
}
puts "clock nets: $nets"

# sram ports and clock gates
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[string match sky130_sram* $cell]} {
    set names {clk0 csb0 web0 clk1 csb1}
  } elseif {[string match *dlclkp* $cell]} {
    set names {CLK GATE GCLK}
  } else {
    continue
  }
  foreach name $names {
    set pin [get_pins -of_objects $inst -filter "lib_pin_name == $name"]
    puts $file [join [list pin [plain $inst] $cell $name {*}[activity $pin]] \t]
  }
}

# connections for the unit of each unnamed gate
set links 0
foreach net [[ord::get_db_block] getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  set members {}
  foreach iterm [$net getITerms] {
    lappend members "[string map {\\ {}} [[$iterm getInst] getName]] [[$iterm getMTerm] getName] [$iterm getIoType]"
  }
  puts $file [join [list link [string map {\\ {}} [$net getName]] $type {*}$members] \t]
  incr links
}
puts "nets: $links"

puts $file "end"
close $file
file rename -force $output.part $output
