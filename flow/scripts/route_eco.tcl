set stage_input routed
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set ::clock_tree_built 1
read_sdc flow/constraints/vdv_func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build/reports
set block [ord::get_db_block]

# routed timing on extracted parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $build/routed.spef
}
report_slack "before the routed eco"
report_port_registers
report_sram_clocks
report_check_types -max_slew -max_capacitance -max_fanout -violators

# pins of every net, to find the nets that the repairs change
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}
set insts_before {}
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# sram clock pins against the registers' mean on the routed wires
# the clock stage balanced them on placement estimates, which put them up to 0.7 ns early here, so each pin's chain of
# delay buffers gets as many buffers more or fewer as its measured stage delay calls for
proc clock_time {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times $clock slow]]
}

set sram_delay_master [lindex $port_delay_buffers 0]
lassign [::clock_arrival::measure core_clk] name pins means
set mean [sta::time_sta_ui [dict get $means slow]]
set target [expr {[port_window core_clk] / 4}]
set added 0
set removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {clk0 clk1} {
    set sram_pin "[$inst getName]/$pin_name"
    set offset [expr {[clock_time $sram_pin core_clk] - $mean}]
    set driver [[[$inst findITerm $pin_name] getNet] getFirstOutput]
    set driver_inst [$driver getInst]
    if {[[$driver_inst getMaster] getName] ne $sram_delay_master || [llength [[$driver getNet] getITerms]] != 2} {
      error "the clock of $sram_pin does not come from its own delay buffer"
    }
    set stage_delay [expr {[clock_time [$driver_inst getName]/X core_clk] - [clock_time [$driver_inst getName]/A core_clk]}]
    set stages [expr {int(round(-$offset / $stage_delay))}]
    if {abs($offset) <= $target || $stages == 0} {
      continue
    }
    lassign [[$inst findITerm $pin_name] getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell $sram_delay_master -load_pins [get_pins $sram_pin] -location $location \
        -buffer_name sram_delay_$added
      incr added
    }
    for {set stage 0} {$stage < -$stages} {incr stage} {
      set driver [[[$inst findITerm $pin_name] getNet] getFirstOutput]
      set driver_inst [$driver getInst]
      if {![string match port_delay_* [$driver_inst getName]] && ![string match sram_delay_* [$driver_inst getName]]} {
        break
      }
      set input_net [[$driver_inst findITerm A] getNet]
      set output_net [$driver getNet]
      [$inst findITerm $pin_name] disconnect
      [$inst findITerm $pin_name] connect $input_net
      odb::dbInst_destroy $driver_inst
      odb::dbNet_destroy $output_net
      incr removed
    }
    puts [format "routed eco: %s %+.3f ns from the mean, stage %.3f ns, %+d delay buffers" $sram_pin $offset $stage_delay $stages]
  }
}
puts "routed eco: sram clock delay buffers added $added, removed $removed"

# late port registers, deep on gated branches, move up one level of the tree
# the leaf buffer's input carries the same gated clock one buffer earlier, so a register is moved only where a
# clock buffer drives its leaf
set port_registers [port_registers]
set moved 0
foreach clock {core_clk fabric_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [sta::time_sta_ui [dict get $means slow]]
  set target [expr {[port_window $clock] / 2}]
  dict for {pin corners} $pins {
    set offset [expr {[sta::time_sta_ui [dict get $corners slow]] - $mean}]
    if {$offset <= $target || [sta::get_full_name [$pin instance]] ni $port_registers} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set leaf_driver [[$iterm getNet] getFirstOutput]
    if {![string match sky130_fd_sc_hd__clkbuf_* [[[$leaf_driver getInst] getMaster] getName]]} {
      puts [format "routed eco: %s %+.3f ns late, behind %s, left in place" [sta::get_full_name $pin] $offset \
        [[[$leaf_driver getInst] getMaster] getName]]
      continue
    }
    set parent_net [[[$leaf_driver getInst] findITerm A] getNet]
    $iterm disconnect
    $iterm connect $parent_net
    incr moved
    puts [format "routed eco: %s %+.3f ns late, moved to %s" [sta::get_full_name $pin] $offset [$parent_net getName]]
  }
}
puts "routed eco: late port registers moved up $moved"

# slew from long nets with antenna diodes, then hold at both corners
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_design
repair_timing -hold -hold_margin $hold_repair_margin -verbose

# only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $insts_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $insts_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose
check_supplies

# wires of every net whose pins changed or moved are taken up, and those nets routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $insts_before $name]
      && [dict get $insts_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "routed eco: [dict size $touched] nets touched, $destroyed wires taken up"
file delete $build/reports/route_eco_congestion.rpt
global_route -end_incremental -congestion_report_file $build/reports/route_eco_congestion.rpt
if {[file exists $build/reports/route_eco_congestion.rpt]} {
  error "the incremental global route overflows, see reports/route_eco_congestion.rpt"
}

# the router can lose the access point of a pin on an untouched net (DRT-1231) and stop, so the wire of each such
# net is taken up as well and the route run again
proc route_eco {report} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter $::detail_route_iterations -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {[llength $pins] == 0} {
      error $message
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "routed eco: no access point at $pin, wire of [$net getName] taken up"
    }
  }
  error "the routed eco still loses access points after [incr attempt -1] attempts"
}
route_eco $build/reports/route_eco_drc.rpt

# rerouted long nets can break the antenna ratio again
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas -report_file $build/reports/route_eco_antenna_$round.rpt] == 0} {
    break
  }
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  detailed_placement
  global_connect
  route_eco $build/reports/route_eco_drc_$round.rpt
}
check_antennas -report_file $build/reports/route_eco_antenna.rpt

write_db $build/route_eco.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
report_slack "after the routed eco"
report_port_registers
report_sram_clocks
report_check_types -max_slew -max_capacitance -max_fanout -violators
