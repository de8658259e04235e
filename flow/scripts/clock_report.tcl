# registers on port paths, whose arrival sign-off holds near the mean of all registers
proc port_registers {} {
  # test and reset pins carry no port budget
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode rst_n}} {
      lappend inputs $port
    }
  }
  set names {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend names [sta::get_full_name [[$path pin] instance]]
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    lappend names [sta::get_full_name [[[[$path path] start_path] pin] instance]]
  }
  return [lsort -unique $names]
}

# with macros in the block, sign-off allows 3% of the period or 500 ps
proc port_window {clock} {
  return [expr {max(0.03 * [get_property [get_clocks $clock] period], 0.5)}]
}

# per clock and corner: the spread of register arrivals, and how far registers on port paths sit from the mean
proc report_port_registers {} {
  set port_registers [port_registers]
  foreach clock {core_clk fabric_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set window [port_window $clock]
    dict for {corner mean} $means {
      set low 1e9
      set high -1e9
      set worst 0.0
      set worst_pin ""
      set outside 0
      dict for {pin corners} $pins {
        set time [sta::time_sta_ui [dict get $corners $corner]]
        set low [expr {min($low, $time)}]
        set high [expr {max($high, $time)}]
        set instance [sta::get_full_name [$pin instance]]
        if {$instance ni $port_registers} {
          continue
        }
        set off [expr {$time - [sta::time_sta_ui $mean]}]
        if {abs($off) > abs($worst)} {
          set worst $off
          set worst_pin [sta::get_full_name $pin]
        }
        if {abs($off) > $window} {
          incr outside
        }
      }
      puts [format "clock %s %s: mean %.3f, registers %.3f to %.3f, port registers worst %+.3f (%s), %d outside %.3f" \
        $clock $corner [sta::time_sta_ui $mean] $low $high $worst $worst_pin $outside $window]
    }
  }
}

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "%s %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}

# each sram clock pin against the mean of its clock's registers
proc report_sram_clocks {} {
  foreach clock {core_clk fabric_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set window [port_window $clock]
    dict for {corner mean} $means {
      set offsets {}
      foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
          continue
        }
        foreach pin_name {clk0 clk1} {
          set pin [get_pins "[$inst getName]/$pin_name"]
          set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
          if {[dict exists $times $clock $corner]} {
            lappend offsets [expr {[sta::time_sta_ui [dict get $times $clock $corner]] - [sta::time_sta_ui $mean]}]
          }
        }
      }
      if {[llength $offsets] == 0} {
        continue
      }
      set outside 0
      foreach offset $offsets {
        if {abs($offset) > $window} {
          incr outside
        }
      }
      set offsets [lsort -real $offsets]
      puts [format "sram clocks %s %s: %d pins, %+.3f to %+.3f from the mean, %d outside %.3f" $clock $corner \
        [llength $offsets] [lindex $offsets 0] [lindex $offsets end] $outside $window]
    }
  }
}
