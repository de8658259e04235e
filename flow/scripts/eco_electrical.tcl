# slew, capacitance and fanout of signal nets on the extracted parasitics
# scan_en and test_mode are left free for the repair, as at the clock tree stage, because held by case analysis
# their routed nets to the sram port gates went unrepaired (0.904 ns at an SCE pin at ss on the second layout)
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# clock nets over the slew limit
# repair_design leaves clock nets alone, so the loads of each such net are grouped by location, farthest first, and
# every group gets its own buffer of the driver's size beside the driver. The driver then no longer charges the
# whole net, and each load keeps its depth in the tree
set clock_group_radius 500
utl::redirectStringBegin
report_check_types -max_slew -violators
set slew_report [utl::redirectStringEnd]
set block [ord::get_db_block]
set slow_clock_nets {}
foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $slew_report] {
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    continue
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  if {[$net getSigType] eq "CLOCK"} {
    dict set slow_clock_nets [$net getName] $net
  }
}

# clock arrival at a pin at the slow corner; the path search reads arrivals as they stand, so timing is brought up
# to date first
proc slow_arrival {pin_name} {
  sta::worst_slack -corner slow -max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  dict for {clock corners} $times {
    if {[dict exists $corners slow]} {
      return [sta::time_sta_ui [dict get $corners slow]]
    }
  }
  error "no clock arrives at $pin_name"
}

# where a load's own delay ends: the output of a clock buffer, inverter or gate, else the load pin itself
proc load_end {iterm} {
  foreach other [[$iterm getInst] getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
      return "[[$other getInst] getName]/[[$other getMTerm] getName]"
    }
  }
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the sram clock pins below each clock load: every load on the way from an sram clock pin up to the root
proc sram_clock_loads {} {
  set below {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin_name {clk0 clk1} {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set load $iterm
      while {$load ne "NULL" && [$load getNet] ne "NULL"} {
        dict lappend below "[[$load getInst] getName]/[[$load getMTerm] getName]" "[$inst getName]/$pin_name"
        set driver [[$load getNet] getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set load [[$driver getInst] findITerm A]
      }
    }
  }
  return $below
}

# offsets of sram clock pins from the registers' mean at the slow corner, the measure of the routed check
proc sram_offsets {sram_pins} {
  sta::worst_slack -corner slow -max
  lassign [::clock_arrival::measure core_clk] name pins means
  set mean [sta::time_sta_ui [dict get $means slow]]
  return [lmap pin_name $sram_pins {expr {[slow_arrival $pin_name] - $mean}}]
}

# takes a delay buffer out of the tree again: its loads go back to its input net, and the buffer and its output net
# are removed
proc undo_delay_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

set radius [ord::microns_to_dbu $clock_group_radius]
set taken_out 0
set delay_master $clock_delay_buffer
set delay_buffers 0
dict for {net_name net} $slow_clock_nets {
  set driver [$net getFirstOutput]
  set driver_master [[[$driver getInst] getMaster] getName]
  lassign [$driver getAvgXY] found driver_x driver_y
  set driver_location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]]
  set loads {}
  set before {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $pin_name [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
    if {[[[$iterm getInst] getMaster] getName] ne $antenna_diode} {
      set end [load_end $iterm]
      dict set before $pin_name [list $end [slow_arrival $end]]
    }
  }

  set loads [lsort -real -decreasing -index 1 $loads]
  set groups {}
  while {[llength $loads]} {
    lassign [lindex $loads 0] seed_pin seed_distance seed_x seed_y
    set group {}
    set rest {}
    foreach load $loads {
      lassign $load pin_name distance x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $radius} {
        lappend group $pin_name
      } else {
        lappend rest $load
      }
    }
    set loads $rest
    # each pin is looked up on its own, since a list of names with escaped brackets reaches get_pins as one name
    insert_buffer -buffer_cell $driver_master -net [get_nets $net_name] -load_pins [lmap pin_name $group {get_pins $pin_name}] \
      -location $driver_location -buffer_name ${net_name}_split_buffer_ -net_name ${net_name}_split_
    set first [sta::sta_to_db_pin [get_pins [lindex $group 0]]]
    lappend groups [list [[[$first getNet] getFirstOutput] getInst] $group]
  }

  # the faster edges bring each group's loads forward, so delay buffers ahead of the group's buffer take back the
  # mean shift at the loads' outputs, to half a stage
  # a group above sram clock pins takes back delay until those pins sit in the middle of the window, whether the
  # split left them early or late: their mean offset from the registers' mean within half a stage of zero, and no
  # pin beyond the window. Hold repair below mends what the group's other registers gain or lose
  set window [port_window core_clk]
  set sram_below [sram_clock_loads]
  foreach entry $groups {
    lassign $entry buffer group
    set sram_pins {}
    foreach pin_name $group {
      if {[dict exists $sram_below $pin_name]} {
        lappend sram_pins {*}[dict get $sram_below $pin_name]
      }
    }
    set sram_pins [lsort -unique $sram_pins]
    set stage_delay 0.1
    set added 0
    while {1} {
      if {[llength $sram_pins]} {
        set offsets [sram_offsets $sram_pins]
        set shift [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
        set latest [tcl::mathfunc::max {*}$offsets]
        if {$shift > -$stage_delay / 2 || $latest + $stage_delay > $window || $added >= 12} {
          break
        }
      } else {
        set shifts {}
        foreach pin_name $group {
          if {[dict exists $before $pin_name]} {
            lassign [dict get $before $pin_name] end time
            lappend shifts [expr {[slow_arrival $end] - $time}]
          }
        }
        set shift [expr {[llength $shifts] ? [tcl::mathop::+ {*}$shifts] / [llength $shifts] : 0.0}]
        # a delay buffer that left the loads farther from where they were than before it is taken out again: the
        # first stage is only estimated, and the real one is about twice that at ss
        if {$added > 0 && abs($shift) > abs($previous_shift)} {
          undo_delay_buffer $last_delay
          incr added -1
          incr taken_out
          set shift $previous_shift
          break
        }
        if {$shift > -$stage_delay / 2 || $added >= 8} {
          break
        }
        set previous_shift $shift
      }
      set input [$buffer findITerm A]
      insert_buffer -buffer_cell $delay_master -load_pins [get_pins "[$buffer getName]/A"] -location $driver_location \
        -buffer_name ${net_name}_delay_buffer_ -net_name ${net_name}_delay_
      set delay [[$input getNet] getFirstOutput]
      set delay_name [[$delay getInst] getName]
      set last_delay [$delay getInst]
      set stage_delay [expr {[slow_arrival $delay_name/X] - [slow_arrival $delay_name/A]}]
      incr added
    }
    incr delay_buffers $added
    if {[llength $sram_pins]} {
      puts [format "clock net %s: %d loads from %s, %d delay buffers, sram clock pins %s at %s ns from the mean" \
        $net_name [llength $group] [lindex $group 0] $added [join $sram_pins " "] \
        [join [lmap offset $offsets {format %+.3f $offset}] " "]]
    } else {
      puts [format "clock net %s: %d loads from %s, %d delay buffers, %+.3f ns left at the loads" $net_name \
        [llength $group] [lindex $group 0] $added $shift]
    }
  }
}
puts "clock nets split: [dict size $slow_clock_nets], delay buffers $delay_buffers, taken out again $taken_out"

# register clock pins over the clock-pin slew limit at the typical corner (sign-off's 150 ps), with a tenth of it as
# margin
# such a register hangs at the far end of a long clock wire, or on a weak driver. A driver of the clkbuf family
# below clkbuf_8 is resized to clkbuf_8; on a net with a stronger driver the slow registers get clock buffers of
# their own beside them, which give them a fresh edge over a short wire
set clock_pin_limit 0.150
set clock_pin_target [expr {0.9 * $clock_pin_limit}]
# slow registers within this distance of the farthest one share a pin buffer
set pin_group_radius [ord::microns_to_dbu 25]
set ::typical [sta::find_scene typical]
proc typical_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  set worst 0.0
  foreach edge {rise fall} {
    set worst [expr {max($worst, [sta::Vertex_slew_scenes_string $vertex $edge [list $::typical] max 0 4])}]
  }
  return $worst
}
proc slow_register_pins {target} {
  sta::worst_slack -corner slow -max
  set slow {}
  foreach inst [[ord::get_db_block] getInsts] {
    # registers only: clock gates and srams are not held to the clock-pin limit
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match *lclkp* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      set slew [typical_slew [get_pins $pin_name]]
      if {$slew > $target} {
        dict lappend slow [$net getName] [list $pin_name $slew]
      }
    }
  }
  return $slow
}
set slow_pins [slow_register_pins $clock_pin_target]
set resized_drivers 0
set pin_buffers 0
dict for {net_name pins} $slow_pins {
  set net [[ord::get_db_block] findNet $net_name]
  set driver [$net getFirstOutput]
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]
  set worst [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 1}]]
  if {[regexp {^sky130_fd_sc_hd__clkbuf_([124])$} $driver_master all size]} {
    replace_cell [$driver_inst getName] sky130_fd_sc_hd__clkbuf_8
    incr resized_drivers
    puts [format "clock net %s: %d register pins up to %.3f ns at typical, driver %s resized from %s to clkbuf_8" \
      $net_name [llength $pins] $worst [$driver_inst getName] $driver_master]
    continue
  }
  # the slow registers of a net lie apart, so they are taken in groups that lie close together, each with a clock
  # buffer of its own at the group's centre, farthest from the driver first: one buffer at the centre of registers
  # far apart drives the same long wire as the net's driver did, with a weaker cell
  lassign [$driver getAvgXY] found driver_x driver_y
  set located {}
  foreach pin $pins {
    set pin_name [lindex $pin 0]
    lassign [[sta::sta_to_db_pin [get_pins $pin_name]] getAvgXY] found pin_x pin_y
    lappend located [list $pin_name [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}] $pin_x $pin_y]
  }
  set located [lsort -real -decreasing -index 1 $located]
  while {[llength $located]} {
    lassign [lindex $located 0] seed_name seed_distance seed_x seed_y
    set group {}
    set rest {}
    foreach entry $located {
      lassign $entry pin_name distance pin_x pin_y
      if {abs($pin_x - $seed_x) + abs($pin_y - $seed_y) <= $pin_group_radius} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set located $rest
    set x 0
    set y 0
    foreach entry $group {
      incr x [lindex $entry 2]
      incr y [lindex $entry 3]
    }
    set location [list [ord::dbu_to_microns [expr {$x / [llength $group]}]] \
      [ord::dbu_to_microns [expr {$y / [llength $group]}]]]
    # each pin is looked up on its own, since a list of names with escaped brackets reaches get_pins as one name
    set load_pins [lmap entry $group {get_pins [lindex $entry 0]}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net [get_nets $net_name] \
      -load_pins $load_pins -location $location \
      -buffer_name ${net_name}_pin_buffer_ -net_name ${net_name}_pin_
    incr pin_buffers
    set group_worst [tcl::mathfunc::max {*}[lmap entry $group {
      lindex [lsearch -inline -index 0 -exact $pins [lindex $entry 0]] 1}]]
    puts [format "clock net %s: %d register pins up to %.3f ns at typical, %.0f um from the driver, a clkbuf_8 at their centre (%.1f, %.1f)" \
      $net_name [llength $group] $group_worst [ord::dbu_to_microns $seed_distance] {*}$location]
  }
}
set left [slow_register_pins $clock_pin_target]
set left_pins [tcl::mathop::+ 0 {*}[lmap {net pins} $left {llength $pins}]]
puts "register clock pins over [format %.3f $clock_pin_target] ns at typical: [tcl::mathop::+ 0 {*}[lmap {net pins} $slow_pins {llength $pins}]] before, $left_pins after; drivers resized $resized_drivers, pin buffers $pin_buffers"

# branches brought together again on the extracted wires, before hold is repaired on the new arrivals
# only the first round, on the routed database, does this. On the second layout the second round also added seven
# delay cells, timed on estimates, and hold ended 0.023 ns at ff on the final wires, under the repair's margin
if {$input eq "$build/routed.odb"} {
  source [file join [file dirname [info script]] clock_tree.tcl]
  rebalance_branches core_clk $clock_pad_allowance $clock_pad_cells
  rebalance_branches fabric_clk $clock_pad_allowance $clock_pad_cells
}

# hold at both corners
repair_timing -hold -hold_margin $hold_repair_margin -verbose

# endpoints that the repair leaves within the margin (RSZ-0064) get a delay cell ahead of the pin, where setup has
# a nanosecond to spare
set hold_delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set short_endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_repair_margin -group_path_count 1000 \
  -endpoint_path_count 1] {
  lappend short_endpoints [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
}
set hold_delays 0
foreach {pin_name slack} $short_endpoints {
  set setup [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -to [get_pins $pin_name]] 0] slack]]
  if {$setup < 1.0} {
    puts [format "hold endpoint %s: %+.3f ns, left for setup %+.3f ns" $pin_name $slack $setup]
    continue
  }
  lassign [[sta::sta_to_db_pin [get_pins $pin_name]] getAvgXY] found x y
  insert_buffer -buffer_cell $hold_delay_cell -load_pins [get_pins $pin_name] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name hold_delay_ -net_name hold_delay_net_
  incr hold_delays
}
puts "hold delay cells: $hold_delays"
