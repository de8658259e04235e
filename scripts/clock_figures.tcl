source flow/scripts/settings.tcl
source flow/scripts/clock_report.tcl

proc setting {name {default ""}} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set database [setting CLOCK_DATABASE]
set corner [setting CLOCK_CORNER]
set output [setting CLOCK_OUTPUT]
set spef [setting CLOCK_SPEF]
set estimate [setting CLOCK_ESTIMATE]
set mode [setting CLOCK_MODE func]
set views [setting CLOCK_VIEWS [setting BUILD build/flow]/views]
set modes {func flow/constraints/vdv_func.sdc capture flow/constraints/vdv_capture.sdc shift flow/constraints/vdv_shift.sdc}

if {$database eq "" || $output eq ""} {
  error "CLOCK_DATABASE and CLOCK_OUTPUT must be set"
}
file delete $output
if {$corner ni {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}} {
  error "CLOCK_CORNER '$corner' is not one of ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95"
}
if {($spef eq "") == ($estimate eq "") || ($estimate ne "" && $estimate ne "placement")} {
  error "give either CLOCK_SPEF or CLOCK_ESTIMATE=placement"
}
if {![dict exists $modes $mode]} {
  error "CLOCK_MODE '$mode' is not one of [dict keys $modes]"
}

# one corner a session, since several loaded corners mix the clock latencies
# the sram has only its typical view, which the constraints derate by 10% as sign-off does
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $views/${sram_master}_TT_1p8V_25C.lib
read_db $database

# parasitics before the constraints, whose port budgets count from the tree's mean arrival, and again after them,
# since the reduced net models built for that arrival miss the constraints' port loads
# the estimate needs the clocks to tell clock nets from signal nets, so there the constraints are read twice
set ::clock_tree_built 1
set sdc [dict get $modes $mode]
if {$spef ne ""} {
  read_spef $spef
  read_sdc $sdc
  read_spef $spef
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  read_sdc $sdc
  estimate_parasitics -placement
  read_sdc $sdc
  estimate_parasitics -placement
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set figures {}
proc figure {name value} {
  dict set ::figures $name $value
  puts [format "%-32s %s" $name $value]
}

figure hold_${mode}_ns [format %.4f [sta::worst_slack -min]]

# the capture and shift sessions give only their hold slack
if {$mode eq "func"} {

  # clock nets that the spef leaves out, which would time the tree without its wires
  if {$spef ne ""} {
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [utl::redirectStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
      error "cannot read report_parasitic_annotation: [string range $annotation 0 200]"
    }
    set unannotated {}
    foreach line [split $annotation \n] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name] || [string first / $name] < 0} {
        continue
      }
      set pin [lindex [get_pins $name] 0]
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {[sta::is_clock $pin] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set unannotated [$net getName] 1
      }
    }
    foreach name [dict keys $unannotated] {
      puts "clock net without parasitics: $name"
    }
    figure unannotated_clock_nets [dict size $unannotated]
  }

  # insertion at the registers, and the registers on port paths against the mean
  set port_registers [port_registers]
  foreach clock {core_clk fabric_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {[dict size $means] != 1} {
      error "$clock has no propagated arrival at a register"
    }
    set mean [sta::time_sta_ui [lindex $means 1]]
    set window [port_window $clock]
    set earliest 1e9
    set latest -1e9
    set port_count 0
    set port_worst 0.0
    set port_outside 0
    dict for {pin corners} $pins {
      set time [sta::time_sta_ui [lindex $corners 1]]
      if {$time < $earliest} {
        set earliest $time
        set earliest_pin [get_full_name $pin]
      }
      if {$time > $latest} {
        set latest $time
        set latest_pin [get_full_name $pin]
      }
      if {[get_full_name [$pin instance]] in $port_registers} {
        incr port_count
        set offset [expr {abs($time - $mean)}]
        if {$offset > $port_worst} {
          set port_worst $offset
          set port_worst_pin [get_full_name $pin]
        }
        if {$offset > $window} {
          incr port_outside
        }
      }
    }
    figure ${clock}_registers [dict size $pins]
    figure ${clock}_mean_ns [format %.4f $mean]
    figure ${clock}_earliest_ns [format %.4f $earliest]
    figure ${clock}_latest_ns [format %.4f $latest]
    figure ${clock}_spread_ns [format %.4f [expr {$latest - $earliest}]]
    figure ${clock}_window_ns [format %.4f $window]
    figure ${clock}_port_registers $port_count
    figure ${clock}_port_worst_ns [format %.4f $port_worst]
    figure ${clock}_port_outside $port_outside
    puts "$clock earliest $earliest_pin, latest $latest_pin"
    if {$port_count} {
      puts "$clock port register furthest from the mean: $port_worst_pin"
    }
    dict set clock_means $clock $mean
  }

  # sram clock pins against the registers' mean of their clock
  set sram_pins 0
  set sram_clocked 0
  set sram_earliest 1e9
  set sram_latest -1e9
  set sram_outside 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    foreach pin_name {clk0 clk1} {
      incr sram_pins
      set pin_path "[$inst getName]/$pin_name"
      set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_path] vertices] 0] rise]
      if {[dict size $times] != 1 || [lindex $times 0] ni [dict keys $clock_means]} {
        puts "sram clock pin without one clock: $pin_path ($times)"
        continue
      }
      incr sram_clocked
      set clock [lindex $times 0]
      set offset [expr {[sta::time_sta_ui [lindex [dict get $times $clock] 1]] - [dict get $clock_means $clock]}]
      set sram_earliest [expr {min($sram_earliest, $offset)}]
      set sram_latest [expr {max($sram_latest, $offset)}]
      if {abs($offset) > [port_window $clock]} {
        incr sram_outside
        puts [format "sram clock pin outside the window: %s %+.3f ns from the %s mean" $pin_path $offset $clock]
      }
    }
  }
  figure sram_clock_pins $sram_pins
  figure sram_clock_pins_clocked $sram_clocked
  if {$sram_clocked} {
    figure sram_earliest_ns [format %.4f $sram_earliest]
    figure sram_latest_ns [format %.4f $sram_latest]
    figure sram_worst_ns [format %.4f [expr {max(abs($sram_earliest), abs($sram_latest))}]]
  }
  figure sram_outside $sram_outside

  # worst transition at a register clock pin, macros aside
  set clock_pins 0
  set worst_slew 0.0
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    if {![dict size [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]]} {
      continue
    }
    incr clock_pins
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
  }
  figure clock_pins $clock_pins
  figure clock_pin_slew_ps [format %.2f [expr {1000 * $worst_slew}]]
  if {$clock_pins} {
    puts "slowest clock pin: $worst_slew_pin"
  }
}

# written whole at the end, so that a session that stops leaves no file
file mkdir [file dirname $output]
set file [open $output.new w]
dict for {name value} $figures {
  puts $file "$name $value"
}
close $file
file rename -force $output.new $output
