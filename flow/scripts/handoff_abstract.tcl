source [file join [file dirname [info script]] settings.tcl]

set handoff $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_FROM)/final.odb
set block [ord::get_db_block]

# netlists, the one without supplies also without the fill and tap cells, which have no other pins
write_verilog -remove_cells [concat $filler_cells $tap_master] $handoff/vdv.v
write_verilog -include_pwr_gnd $handoff/vdv_pg.v

# antenna areas of the cells' pins, from their lef
proc read_antenna_areas {lef_file areas_name} {
  upvar $areas_name areas
  set input [open $lef_file]
  set master ""
  set pin ""
  while {[gets $input line] >= 0} {
    regexp {^\s*MACRO\s+(\S+)} $line -> master
    regexp {^\s*PIN\s+(\S+)} $line -> pin
    if {[regexp {^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA)\s+([0-9.]+)} $line -> kind area]} {
      dict set areas $master/$pin $kind $area
    }
  }
  close $input
}
set antenna_areas {}
read_antenna_areas $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef antenna_areas
read_antenna_areas $::env(BUILD)/views/$sram_master.lef antenna_areas

# each block pin carries the gate and diffusion area that its net reaches inside the block
proc pin_antenna_lines {bterm} {
  global antenna_areas
  set totals {ANTENNAGATEAREA 0.0 ANTENNADIFFAREA 0.0}
  foreach iterm [[$bterm getNet] getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $antenna_areas $key]} {
      continue
    }
    dict for {kind area} [dict get $antenna_areas $key] {
      dict set totals $kind [expr {[dict get $totals $kind] + $area}]
    }
  }
  set lines {}
  dict for {kind area} $totals {
    if {$area > 0.0} {
      lappend lines [format "    %s %.4f ;" $kind $area]
    }
  }
  return $lines
}

# abstract
# write_abstract_lef gives the pins, the met5 straps as supply pins and a bounding-box obstruction on every
# occupied layer, met5 included, which would bar the chip from the one layer it may use over the block
write_abstract_lef -bloat_occupied_layers $handoff/vdv_box.lef
set input [open $handoff/vdv_box.lef]
set box_lines [split [read $input] "\n"]
close $input
file delete $handoff/vdv_box.lef

set lines {}
set in_obstruction 0
foreach line $box_lines {
  if {[regexp {^  OBS\s*$} $line]} {
    set in_obstruction 1
    continue
  }
  if {$in_obstruction} {
    if {[regexp {^  END\s*$} $line]} {
      set in_obstruction 0
    }
    continue
  }
  if {[regexp {^END vdv} $line]} {
    # obstruction over the l on every layer up to the top signal layer, nothing in the notch, nothing on met5
    lappend lines "  OBS"
    set layer_names {}
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] eq "ROUTING"} {
        lappend layer_names [$layer getName]
      }
    }
    foreach layer_name [lrange $layer_names 0 [lsearch $layer_names $max_routing_layer]] {
      lappend lines "    LAYER $layer_name ;"
      lappend lines [format "      RECT 0 0 %s %s ;" $notch_width $die_height]
      lappend lines [format "      RECT %s %s %s %s ;" $notch_width $notch_height $die_width $die_height]
    }
    lappend lines "  END"
  }
  lappend lines $line
  if {[regexp {^  PIN (\S+)} $line -> pin_name]} {
    set bterm [$block findBTerm $pin_name]
    if {[$bterm getSigType] eq "SIGNAL"} {
      lappend lines {*}[pin_antenna_lines $bterm]
    }
  }
}
if {$in_obstruction} {
  error "the abstract's obstruction section does not end"
}

set output [open $handoff/vdv.lef w]
puts -nonewline $output [join $lines "\n"]
close $output
