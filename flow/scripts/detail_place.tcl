set stage_input 6_global
source [file join [file dirname [info script]] open.tcl]
read_sdc flow/constraints/vdv_func.sdc

# the sram drivers and capture registers stay where the floorplan stage put them, except one that repair resized
# onto a neighbour, which is legalised with the rest
set spans [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set released 0
dict for {row_y cells} $spans {
  set previous {}
  foreach cell [lsort -integer -index 0 $cells] {
    if {[llength $previous] && [lindex $cell 0] < [lindex $previous 1]} {
      foreach inst [list [lindex $previous 2] [lindex $cell 2]] {
        if {[$inst getPlacementStatus] eq "FIRM"} {
          $inst setPlacementStatus PLACED
          incr released
        }
      }
    }
    if {![llength $previous] || [lindex $cell 1] > [lindex $previous 1]} {
      set previous $cell
    }
  }
}
puts "fixed cells released for legalisation: $released"

# legal rows, then shorter wires by mirroring
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# the channels' soft blockages keep most of the logic out, but not all: at a place density of 0.34 global placement
# left one inverter of the logic in a channel and legalization pushed another into one. A cell of the logic that lies
# inside a channel, by the rule of the floorplan check (scripts/check_floorplan.tcl), goes to the nearest place that
# lies on a row and clear of every channel and sram, and is legalized there with every other cell held
proc channel_logic {} {
  set block [ord::get_db_block]
  set channels {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      lappend channels [$blockage getBBox]
    }
  }
  set strays {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $::tap_master || [regexp {__(buf|clkbuf|inv|conb)_} [$master getName]]
        || [$master isSequential]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $channels {
      if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin]
          && [$box yMax] <= [$area yMax]} {
        lappend strays [list $inst $area]
        break
      }
    }
  }
  return $strays
}

proc clear_place {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set on_row 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y0 == [$box yMin] && $x0 >= [$box xMin] && $x1 <= [$box xMax]} {
      set on_row 1
      break
    }
  }
  if {!$on_row} {
    return 0
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && $x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
      return 0
    }
  }
  set halo [ord::microns_to_dbu $::macro_halo]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x0 < [$box xMax] + $halo && $x1 > [$box xMin] - $halo && $y0 < [$box yMax] + $halo && $y1 > [$box yMin] - $halo} {
        return 0
      }
    }
  }
  return 1
}

set strays [channel_logic]
if {[llength $strays]} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set limit [ord::microns_to_dbu 400]
  foreach entry $strays {
    lassign $entry inst area
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set best {}
    # out across each of the channel's four sides, a site or a row at a time
    foreach {dx dy start_x start_y} [list \
        -1 0 [expr {([$area xMin] - $width) / $site_width * $site_width}] $y \
        1 0 [expr {([$area xMax] + $site_width - 1) / $site_width * $site_width}] $y \
        0 -1 $x [expr {([$area yMin] - $row_height) / $row_height * $row_height}] \
        0 1 $x [expr {([$area yMax] + $row_height - 1) / $row_height * $row_height}]] {
      set cx $start_x
      set cy $start_y
      while {abs($cx - $x) + abs($cy - $y) <= $limit} {
        if {[clear_place $cx $cy [expr {$cx + $width}] [expr {$cy + $row_height}]]} {
          set distance [expr {abs($cx - $x) + abs($cy - $y)}]
          if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $cx $cy]
          }
          break
        }
        incr cx [expr {$dx * $site_width}]
        incr cy [expr {$dy * $row_height}]
      }
    }
    if {![llength $best]} {
      error "no place clear of the channels within 400 um of [$inst getName]"
    }
    lassign $best distance cx cy
    $inst setLocation $cx $cy
    puts [format "channel logic: %s moved %.1f um out of its channel" [$inst getName] [ord::dbu_to_microns $distance]]
  }
  set moved [lmap entry $strays {lindex $entry 0}]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set left [channel_logic]
  if {[llength $left]} {
    error "cells of the logic still in a channel after legalization: [lmap entry $left {[lindex $entry 0] getName}]"
  }
}
puts "channel logic moved out: [llength $strays]"
optimize_mirroring
check_placement -verbose
check_supplies

write_db $build/placed.odb
write_def $build/placed.def
