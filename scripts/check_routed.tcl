source flow/scripts/settings.tcl
source flow/scripts/kit_rc.tcl
set build $::env(BUILD)
set routed [expr {[info exists ::env(ROUTED)] ? $::env(ROUTED) : "$build/final.odb"}]
set sc_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib $build/views/${sram_master}_TT_1p8V_25C.lib

define_corners slow fast
read_liberty -corner slow $sc_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $sc_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $sram_lib
read_db $routed
set block [ord::get_db_block]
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

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# utilization over the L core, which sign-off counts over the bounding box
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
set notch_left [expr {$notch_width - $core_margin_x}]
set notch_top [expr {$notch_height + $core_margin_y}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - ($core_right - $notch_left) * ($notch_top - $core_bottom)}]
set cell_area 0.0
set macro_area 0.0
set in_notch {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[lsearch -exact $filler_cells [$master getName]] < 0} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[um [$box xMax]] > $notch_left + 0.001 && [um [$box yMin]] < $notch_top - 0.001} {
    lappend in_notch [$inst getName]
  }
}
puts [format "core %.0f um2 over the L, macros %.0f um2, cells without fill %.0f um2" $core_area $macro_area $cell_area]
puts [format "utilization %.1f%% of the L core, cells %.1f%% of the area that the macros leave" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * $cell_area / ($core_area - $macro_area)}]]
expect {[llength $in_notch] == 0} "no instance in the notch ([llength $in_notch]: [lrange $in_notch 0 4])"

# parasitics of the routed wires
set ::clock_tree_built 1
read_sdc flow/constraints/vdv_func.sdc
# the extracted parasitics reach each timing corner only through a spef read for that corner; left in the session,
# they time the clock tree 1.6 ns early at ss
kit_extract $build/check_routed
kit_read_spef $build/check_routed

# insertion delay and skew at the registers, and the srams' clock pins against the registers' mean
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
foreach clock {core_clk fabric_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set window [expr {max(0.03 * [get_property [get_clocks $clock] period], 0.5)}]
  set registers [llength [sta::all_registers -clock_pins -clock [get_clocks $clock]]]
  set sram_pins 0
  foreach sram $srams {
    foreach pin {clk0 clk1} {
      if {[llength [get_property [get_pins $sram/$pin] clocks]]
          && [get_name [lindex [get_property [get_pins $sram/$pin] clocks] 0]] eq $clock} {
        incr sram_pins
      }
    }
  }
  expect {[dict size $pins] + $sram_pins == $registers && [dict size $means] == 2} \
    "$clock reaches [dict size $pins] registers and $sram_pins sram clock pins with a propagated arrival, of $registers clock pins"
  dict for {corner mean} $means {
    set low 1e9
    set high -1e9
    dict for {pin corners} $pins {
      set time [sta::time_sta_ui [dict get $corners $corner]]
      set low [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
    }
    set mean [sta::time_sta_ui $mean]
    puts [format "%s %s: insertion mean %.3f ns, registers %.3f to %.3f ns, skew %.3f ns" $clock $corner $mean $low $high [expr {$high - $low}]]
    foreach sram $srams {
      foreach pin {clk0 clk1} {
        set times [::clock_arrival::at_vertex [lindex [[get_pins $sram/$pin] vertices] 0] rise]
        if {![dict exists $times $clock $corner]} {
          continue
        }
        set offset [expr {[sta::time_sta_ui [dict get $times $clock $corner]] - $mean}]
        expect {abs($offset) <= $window} [format "%s/%s %s %+.3f ns from the registers' mean (window %.3f)" $sram $pin $corner $offset $window]
      }
    }
  }
}

# slew at the srams' limited pins: each switching pin has a driver beside it, and wmask0 is tied off
set limited_slew 0.1
set switching 0
set tied 0
set slow_pins {}
set worst 0.0
foreach sram $srams {
  foreach pin [get_pins -of_objects [get_cells $sram] -filter "direction == input"] {
    set pin_name [get_property $pin lib_pin_name]
    if {![regexp {^(addr0|addr1|wmask0)\[} $pin_name]} {
      continue
    }
    set driver_cell [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    if {[string match *conb* [[$driver_cell getMaster] getName]]} {
      incr tied
      continue
    }
    incr switching
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limited_slew} {
      lappend slow_pins [get_full_name $pin]
    }
  }
}
expect {$switching == 144 && $tied == 32} "176 limited sram pins: $switching switching, $tied tied off"
expect {[llength $slow_pins] == 0} [format "switching limited pins within %.2f ns at the slow corner, worst %.3f ns (%d over: %s)" \
  $limited_slew $worst [llength $slow_pins] [lrange $slow_pins 0 3]]

if {$failures} {
  puts "routed check: $failures failed"
  exit 1
}
puts "routed check: all passed"
