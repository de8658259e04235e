source flow/scripts/settings.tcl
set build $::env(BUILD)
set placed [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "$build/placed.odb"}]
read_db $placed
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

# outline: six corners, notch at the lower right
set corners {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  set corner [list [um [$point getX]] [um [$point getY]]]
  if {$corner ni $corners} {
    lappend corners $corner
  }
}
set expected [list [list 0 0] [list $notch_width 0] [list $notch_width $notch_height] \
  [list $die_width $notch_height] [list $die_width $die_height] [list 0 $die_height]]
set matched [expr {[llength $corners] == 6}]
foreach corner $expected {
  set found 0
  foreach point $corners {
    if {abs([lindex $point 0] - [lindex $corner 0]) < 0.01 && abs([lindex $point 1] - [lindex $corner 1]) < 0.01} {
      set found 1
    }
  }
  set matched [expr {$matched && $found}]
}
expect $matched "die is the six-corner L of the settings ($corners)"

# starting utilization over the L core
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $build/1_synth.odb
set start_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {($die_width - 2 * $core_margin_x) * ($die_height - 2 * $core_margin_y) - $notch_width * $notch_height}]
set utilization [expr {$start_area / $core_area}]
expect {abs($utilization - $start_utilization) <= 0.005} \
  [format "starting utilization %.2f%% over the L core (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $start_utilization}]]

# macros: placed, fixed, upper row of each group FS, lower row N
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
expect {[llength $srams] == 8} "8 srams ([llength $srams])"
foreach sram $srams {
  set box [$sram getBBox]
  set center_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set center_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$center_x < $notch_width} {
    set upper [expr {$center_y > $notch_height / 2}]
  } else {
    set upper [expr {$center_y > ($notch_height + $die_height) / 2}]
  }
  set wanted [expr {$upper ? "MX" : "R0"}]
  expect {[$sram getOrient] eq $wanted && [$sram getPlacementStatus] in {FIRM LOCKED}} \
    "[$sram getName] [$sram getOrient] [$sram getPlacementStatus], wanted $wanted fixed"
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set edge_gaps [list [expr {$x0 - $core_margin_x}] [expr {$y0 - $core_margin_y}] \
    [expr {$die_width - $core_margin_x - $x1}] [expr {$die_height - $core_margin_y - $y1}]]
  if {$x0 < $notch_width} {
    lappend edge_gaps [expr {$notch_width - $core_margin_x - $x1}]
  } else {
    lappend edge_gaps [expr {$y0 - $notch_height - $core_margin_y}]
  }
  set edge_gap [tcl::mathfunc::min {*}$edge_gaps]
  if {$edge_gap < $macro_edge} {
    expect 0 "[$sram getName] is $edge_gap um from the core edge"
  }
  foreach other $srams {
    if {$other ne $sram} {
      set gap_x [expr {max([$box xMin], [[$other getBBox] xMin]) - min([$box xMax], [[$other getBBox] xMax])}]
      set gap_y [expr {max([$box yMin], [[$other getBBox] yMin]) - min([$box yMax], [[$other getBBox] yMax])}]
      if {max($gap_x, $gap_y) < [ord::microns_to_dbu $macro_channel]} {
        expect 0 "[$sram getName] is [um [expr {max($gap_x, $gap_y)}]] um from [$other getName]"
      }
    }
  }
}

# keep-outs: only taps, ties, buffers, sram drivers and read capture registers in the channels
set channel_cells 0
set strays {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      incr channel_cells
      if {[$master getName] ne $tap_master && ![regexp {__(buf|clkbuf|inv|conb)_} [$master getName]] && ![$master isSequential]} {
        lappend strays [$inst getName]
      }
    }
  }
}
expect {[llength $strays] == 0} "channels hold $channel_cells cells, [llength $strays] of them general logic [lrange $strays 0 4]"

# sram pin drivers within a few um of their pins
set far {}
set driven 0
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    if {![regexp "^([join $sram_driven_pins |])\\\[" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach source [[$iterm getNet] getITerms] {
      if {[$source isOutputSignal] && ![string match *conb* [[[$source getInst] getMaster] getName]]} {
        incr driven
        set pin [$iterm getBBox]
        set cell [[$source getInst] getBBox]
        set distance [expr {max([$cell xMin] - [$pin xMax], [$pin xMin] - [$cell xMax], [$cell yMin] - [$pin yMax], [$pin yMin] - [$cell yMax], 0)}]
        if {[um $distance] > 10.0 || [[[$source getInst] getMaster] getName] ne $sram_driver_master} {
          lappend far "[$sram getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
}
expect {$driven > 0 && [llength $far] == 0} "$driven switching sram address pins each driven by $sram_driver_master within 10 um ([llength $far] not: [lrange $far 0 3])"

# pin sides by interface
proc pin_side {bterm} {
  global notch_width notch_height die_width die_height
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  if {$x0 <= 0.01} {
    return left
  } elseif {$y1 >= $die_height - 0.01} {
    return top
  } elseif {abs($x1 - $notch_width) <= 0.01 && $y1 <= $notch_height} {
    return notch
  }
  return elsewhere
}
set sides {cam_* notch clk notch axi_* top ahb_* left rec_* left scan_* left hclk left hresetn left rst_n left test_mode left}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted unknown
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {[llength [$bterm getBPins]] == 0 || [pin_side $bterm] ne $wanted} {
    lappend misplaced $name
  }
}
expect {[llength $misplaced] == 0} "every port on its interface's side ([llength $misplaced] not: [lrange $misplaced 0 4])"

# routing layers: signals stop at met4, met5 is the chip grid
set config [read [open flow/config.mk]]
expect {[regexp -line {^export MAX_ROUTING_LAYER = met4$} $config] && $max_routing_layer eq "met4"} \
  "MAX_ROUTING_LAYER met4 in flow/config.mk and the flow settings"
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getRoutingLevel]
      if {$layer > 4 && [$bterm getSigType] ni {POWER GROUND}} {
        lappend high [$bterm getName]
      }
    }
  }
}
expect {[llength $high] == 0} "signal pins on met4 or below ([llength $high] above)"

# scan flops in place of every flip-flop
set scan 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__s?e?df} $master]} {
    if {[regexp {^sky130_fd_sc_hd__(sdf|sedf)} $master]} {
      incr scan
    } else {
      lappend plain [$inst getName]
    }
  }
}
expect {$scan > 0 && [llength $plain] == 0} "$scan scan flip-flops, [llength $plain] plain ones [lrange $plain 0 4]"
expect {$scan_chains == 8 && [$block findBTerm "scan_in\[7\]"] ne "NULL" && [$block findBTerm "scan_out\[7\]"] ne "NULL"} \
  "$scan_chains chains planned with their scan_in and scan_out ports"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
