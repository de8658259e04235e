set stage_input 3_scan
source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set row_height 2.72

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# a point just outside the macro edge nearest the pin
proc beside_pin {inst iterm gap} {
  lassign [pin_center $iterm] x y
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  set distances [list [expr {$y - $y0}] [expr {$y1 - $y}] [expr {$x - $x0}] [expr {$x1 - $x}]]
  set side [lindex [lsort -real -indices $distances] 0]
  switch $side {
    0 { return [list $x [expr {$y0 - $gap}]] }
    1 { return [list $x [expr {$y1 + $gap}]] }
    2 { return [list [expr {$x0 - $gap}] $y] }
    3 { return [list [expr {$x1 + $gap}] $y] }
  }
}

# free sites near a point, searched outward over the nearest rows
set site_width [ord::microns_to_dbu 0.46]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc place_legal {inst x y} {
  global rows taken site_width
  set width [[$inst getMaster] getWidth]
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set nearest [lsort -integer -index 0 [lmap row $rows {list [expr {abs([lindex $row 0] - $y)}] {*}$row}]]
  set best {}
  for {set step 0} {$step < 400} {incr step} {
    if {[llength $best] && $step * $site_width > [lindex $best 0]} {
      break
    }
    foreach candidate [lrange $nearest 0 7] {
      lassign $candidate distance row_y row_x0 row_x1 orient
      set start [expr {$row_x0 + (($x - $width / 2 - $row_x0) / $site_width) * $site_width}]
      foreach sign {1 -1} {
        set left [expr {$start + $sign * $step * $site_width}]
        set right [expr {$left + $width}]
        set cost [expr {$step * $site_width + $distance}]
        if {$left < $row_x0 || $right > $row_x1 || ([llength $best] && $cost >= [lindex $best 0])} {
          continue
        }
        set free 1
        if {[dict exists $taken $row_y]} {
          foreach span [dict get $taken $row_y] {
            if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
              set free 0
              break
            }
          }
        }
        if {$free} {
          set best [list $cost $left $right $row_y $orient]
        }
      }
    }
  }
  if {[llength $best]} {
    lassign $best cost left right row_y orient
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    dict lappend taken $row_y [list $left $right]
    return
  }
  error "no free site near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] for [$inst getName]"
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}

# last drivers of the slew-limited pins; a pin tied to a constant never switches and keeps its tie
set drivers 0
set tied 0
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp "^([join $sram_driven_pins |])\\\[" $pin]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$sram getName]/$pin is unconnected"
    }
    set constant 0
    foreach source [$net getITerms] {
      if {[$source isOutputSignal] && [string match *conb* [[[$source getInst] getMaster] getName]]} {
        set constant 1
      }
    }
    if {$constant} {
      incr tied
      continue
    }
    set name "[$sram getName]_${pin}_driver"
    regsub -all {[^A-Za-z0-9_]+} $name _ name
    set location [beside_pin $sram $iterm [expr {$sram_driver_gap + $row_height / 2}]]
    set driver [insert_buffer -buffer_cell $sram_driver_master -load_pins [sta::find_pin "[$sram getName]/$pin"] \
      -location $location -buffer_name $name -net_name ${name}_net]
    place_legal [sta::sta_to_db_inst $driver] {*}$location
    incr drivers
  }
}
puts "sram pin drivers: $drivers inserted, $tied pins tied to a constant"

# read capture registers, fed straight by dout1, in the channel beside the read port
set captures 0
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    if {![string match "dout1\\\[*" [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set location [beside_pin $sram $iterm [expr {$sram_driver_gap + 1.5 * $row_height}]]
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {$inst eq $sram || ![$sink isInputSignal]} {
        continue
      }
      if {![[$inst getMaster] isSequential]} {
        continue
      }
      place_legal $inst {*}$location
      incr captures
    }
  }
}
puts "sram read capture registers placed: $captures"
if {$captures == 0} {
  error "no register takes dout1 of any sram"
}

write_db $build/4_sram_io.odb
