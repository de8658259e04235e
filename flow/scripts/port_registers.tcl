# port registers on free branches of the tree and the srams on the builder's macro tree arrive well before the gated
# majority, so each leaf net gets a buffer in front of its early port registers, and each early sram clock pin one
# beside the pin, round by round, until they lie within half the window at the slow corner
# a buffer sized for its load keeps the clock slew limit; one shared by both clock pins of an sram once ran a wire
# around the macro and gave 4.5 ns of slew
proc delay_buffer_master {loads} {
  foreach {master most_loads} $::port_delay_buffers {
    if {$most_loads eq "" || $loads <= $most_loads} {
      return $master
    }
  }
}

proc balance_port_registers {clock rounds} {
  set block [ord::get_db_block]
  set port_registers [port_registers]
  set target [expr {[port_window $clock] / 2}]
  set inserted 0

  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [sta::time_sta_ui [dict get $means slow]]

    # early clock pins by the net that feeds them
    set early {}
    dict for {pin corners} $pins {
      if {[sta::get_full_name [$pin instance]] ni $port_registers} {
        continue
      }
      set offset [expr {[sta::time_sta_ui [dict get $corners slow]] - $mean}]
      if {$offset < -$target} {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend early [[$iterm getNet] getName] [sta::get_full_name $pin]
      }
    }

    # sram clock pins, each on its own
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach pin_name {clk0 clk1} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          continue
        }
        set pin [get_pins "[$inst getName]/$pin_name"]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $times $clock slow]
            && [sta::time_sta_ui [dict get $times $clock slow]] - $mean < -$target} {
          dict lappend early "[[$iterm getNet] getName] [sta::get_full_name $pin]" [sta::get_full_name $pin]
        }
      }
    }
    if {[dict size $early] == 0} {
      break
    }

    dict for {group load_pins} $early {
      set net_name [lindex $group 0]
      set xs 0
      set ys 0
      foreach load $load_pins {
        lassign [[sta::sta_to_db_pin [get_pins $load]] getAvgXY] found x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
      }
      set count [llength $load_pins]
      set location [list [ord::dbu_to_microns [expr {$xs / $count}]] [ord::dbu_to_microns [expr {$ys / $count}]]]
      insert_buffer -buffer_cell [delay_buffer_master $count] -net [get_nets $net_name] -load_pins [get_pins $load_pins] \
        -location $location -buffer_name port_delay_${round}_$inserted -net_name port_delay_${round}_$inserted
      incr inserted
    }
    detailed_placement
    estimate_parasitics -placement
    puts "port register round $round: [dict size $early] leaf nets delayed"
  }
  puts "port register delay buffers: $inserted"
}

# late port registers sit deep on gated branches; the leaf buffer's input carries the same gated clock one buffer
# earlier, so a register moves up only where a clock buffer drives its leaf
proc advance_port_registers {clock} {
  set port_registers [port_registers]
  set target [expr {[port_window $clock] / 2}]
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [sta::time_sta_ui [dict get $means slow]]
  set moved 0
  set groups {}
  dict for {pin corners} $pins {
    set offset [expr {[sta::time_sta_ui [dict get $corners slow]] - $mean}]
    if {$offset <= $target || [sta::get_full_name [$pin instance]] ni $port_registers} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set leaf_driver [[[$iterm getNet] getFirstOutput] getInst]
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$leaf_driver getMaster] getName]]} {
      puts [format "port register %s %+.3f late, behind %s, left in place" [sta::get_full_name $pin] $offset \
        [[$leaf_driver getMaster] getName]]
      continue
    }
    dict lappend groups [$leaf_driver getName] [list $iterm [sta::get_full_name $pin]]
    puts [format "port register %s %+.3f late, moved up one level" [sta::get_full_name $pin] $offset]
  }

  # near registers join the parent net, far ones share a buffer of their own beside them
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $::port_advance_reach]
  set far {}
  set buffered 0
  dict for {leaf_name members} $groups {
    set parent_net [[[$block findInst $leaf_name] findITerm A] getNet]
    lassign [[$parent_net getFirstOutput] getAvgXY] found driver_x driver_y
    set sum_x 0
    set sum_y 0
    set load_pins {}
    foreach member $members {
      lassign $member iterm pin_name
      lappend load_pins $pin_name
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $parent_net
      incr moved
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far [list [$parent_net getName] $load_pins [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  estimate_parasitics -placement
  foreach group $far {
    lassign $group net_name load_pins x y
    insert_buffer -buffer_cell $::cts_root_buffer -net [get_nets $net_name] -load_pins [get_pins $load_pins] \
      -location [list $x $y] -buffer_name port_leaf_$buffered -net_name port_leaf_$buffered
    incr buffered
  }
  detailed_placement
  estimate_parasitics -placement
  puts "late port registers moved up: $moved, under $buffered buffers of their own"
}
