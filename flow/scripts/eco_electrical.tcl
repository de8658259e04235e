# slew, capacitance and fanout of signal nets on the extracted parasitics
repair_design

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

# sram clock pins that arrive later than the window at the slow corner, found by the slow clock net's load above them
proc late_sram_branches {slow_clock_nets} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set mean [sta::time_sta_ui [dict get $means slow]]
  set window [port_window core_clk]
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin_name {clk0 clk1} {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set times [::clock_arrival::at_vertex [lindex [[get_pins "[$inst getName]/$pin_name"] vertices] 0] rise]
      if {![dict exists $times core_clk slow]
          || [sta::time_sta_ui [dict get $times core_clk slow]] - $mean <= $window} {
        continue
      }
      # every slow net on the way to the root, since a delay taken back on any of them holds the pin late
      set load $iterm
      while {$load ne "NULL" && [$load getNet] ne "NULL"} {
        if {[dict exists $slow_clock_nets [[$load getNet] getName]]} {
          dict set branches "[[$load getInst] getName]/[[$load getMTerm] getName]" 1
        }
        set driver [[$load getNet] getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set load [[$driver getInst] findITerm A]
      }
    }
  }
  return $branches
}

set late_branches [late_sram_branches $slow_clock_nets]
puts "slow clock net loads above late sram clock pins: [dict size $late_branches]"

set radius [ord::microns_to_dbu $clock_group_radius]
set delay_master [lindex $port_delay_buffers 0]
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
    insert_buffer -buffer_cell $driver_master -net [get_nets $net_name] -load_pins [get_pins $group] \
      -location $driver_location -buffer_name ${net_name}_split_buffer_ -net_name ${net_name}_split_
    set first [sta::sta_to_db_pin [get_pins [lindex $group 0]]]
    lappend groups [list [[[$first getNet] getFirstOutput] getInst] $group]
  }

  # the faster edges bring each group's loads forward, so delay buffers ahead of the group's buffer take back the
  # mean shift at the loads' outputs, to half a stage
  # a group above an sram clock pin that was already late keeps the gain, which brings that pin back towards the
  # window, and hold repair below mends what the earlier registers of the group lose
  foreach entry $groups {
    lassign $entry buffer group
    set late_loads [lmap pin_name $group {expr {[dict exists $late_branches $pin_name] ? $pin_name : [continue]}}]
    if {[llength $late_loads]} {
      puts [format "clock net %s: %d loads from %s, no delay taken back, above late sram clocks through %s" $net_name \
        [llength $group] [lindex $group 0] [join $late_loads " "]]
      continue
    }
    set stage_delay 0.1
    set added 0
    while {1} {
      set shifts {}
      foreach pin_name $group {
        if {[dict exists $before $pin_name]} {
          lassign [dict get $before $pin_name] end time
          lappend shifts [expr {[slow_arrival $end] - $time}]
        }
      }
      set shift [expr {[llength $shifts] ? [tcl::mathop::+ {*}$shifts] / [llength $shifts] : 0.0}]
      if {$shift > -$stage_delay / 2 || $added >= 8} {
        break
      }
      set input [$buffer findITerm A]
      insert_buffer -buffer_cell $delay_master -load_pins [get_pins "[$buffer getName]/A"] -location $driver_location \
        -buffer_name ${net_name}_delay_buffer_ -net_name ${net_name}_delay_
      set delay [[$input getNet] getFirstOutput]
      set delay_name [[$delay getInst] getName]
      set stage_delay [expr {[slow_arrival $delay_name/X] - [slow_arrival $delay_name/A]}]
      incr added
    }
    incr delay_buffers $added
    puts [format "clock net %s: %d loads from %s, %d delay buffers, %+.3f ns left at the loads" $net_name \
      [llength $group] [lindex $group 0] $added $shift]
  }
}
puts "clock nets split: [dict size $slow_clock_nets], delay buffers $delay_buffers"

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
