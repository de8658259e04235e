set stage_input 1_synth
source [file join [file dirname [info script]] open.tcl]

# six-corner outline, the notch at the lower right
set die_outline [list 0 0  $notch_width 0  $notch_width $notch_height  $die_width $notch_height \
  $die_width $die_height  0 $die_height]
set core_outline [list $core_margin_x $core_margin_y \
  [expr {$notch_width - $core_margin_x}] $core_margin_y \
  [expr {$notch_width - $core_margin_x}] [expr {$notch_height + $core_margin_y}] \
  [expr {$die_width - $core_margin_x}] [expr {$notch_height + $core_margin_y}] \
  [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}] \
  $core_margin_x [expr {$die_height - $core_margin_y}]]
initialize_floorplan -site unithd -die_area $die_outline -core_area $core_outline
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl

# srams in two groups of two by two, slots 0-3 left of the notch and 4-7 above it
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 8} {
  error "expected 8 srams, found [llength $srams]"
}

set master [[ord::get_db] findMaster $sram_master]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set row_height 2.72
set site_width 0.46

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

# each group: upper row flipped so that both rows' read ports face the middle channel
set pitch_x [snap_up [expr {$macro_width + $macro_channel}] $site_width]
set pitch_y [snap_up [expr {$macro_height + $macro_channel}] $row_height]
set group_width [expr {$pitch_x + $macro_width}]
set group_height [expr {$pitch_y + $macro_height}]
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
set lower_group_x [expr {$core_margin_x + [snap_up $macro_edge $site_width]}]
set lower_group_y [expr {$core_margin_y + [snap_up $macro_edge $row_height]}]
set upper_group_x [expr {$core_margin_x + floor(($core_right - $macro_edge - $group_width - $core_margin_x) / $site_width) * $site_width}]
set upper_group_y [expr {$core_margin_y + floor(($core_top - $macro_edge - $group_height - $core_margin_y) / $row_height) * $row_height}]

# the srams' top edges carry pins, the read port on the lower row and the write port on the upper one. The sram's
# obstructions reach 0.62 um below that edge, and the router took a gcell that holds both pins and obstructions as
# closed to vertical wires, which left the pins on edges 0.8 to 4.2 um into a gcell without a way out. Each row is
# therefore moved to the nearest place where its top edge lies less than 0.62 um above a gcell boundary
proc aligned_tops {top} {
  global gcell_size macro_pin_edge_inset
  set tops {}
  for {set step -3} {$step <= 3} {incr step} {
    lappend tops [expr {(floor($top / $gcell_size) + $step) * $gcell_size + $macro_pin_edge_inset}]
  }
  return $tops
}

proc row_places {group_y lowest} {
  global pitch_y macro_height macro_channel macro_edge core_top
  set lower_top [expr {$group_y + $macro_height}]
  set upper_top [expr {$group_y + $pitch_y + $macro_height}]
  set best ""
  foreach lower [aligned_tops $lower_top] {
    foreach upper [aligned_tops $upper_top] {
      set lower_y [expr {round(($lower - $macro_height) * 1000) / 1000.0}]
      set upper_y [expr {round(($upper - $macro_height) * 1000) / 1000.0}]
      if {$lower_y - $macro_edge < $lowest || $upper_y - $lower < $macro_channel || $upper + $macro_edge > $core_top} {
        continue
      }
      set moved [expr {abs($lower - $lower_top) + abs($upper - $upper_top)}]
      if {$best eq "" || $moved < [lindex $best 0]} {
        set best [list $moved $lower_y $upper_y]
      }
    }
  }
  if {$best eq ""} {
    error "no place for the sram rows of the group at $group_y with their top edges above a gcell boundary"
  }
  return [lrange $best 1 2]
}

set lower_group_rows [row_places $lower_group_y $core_margin_y]
set upper_group_rows [row_places $upper_group_y [expr {$notch_height + $core_margin_y}]]
foreach {first group_x rows} [list 0 $lower_group_x $lower_group_rows 4 $upper_group_x $upper_group_rows] {
  for {set i 0} {$i < 4} {incr i} {
    set column [expr {$i % 2}]
    set upper [expr {$i < 2}]
    set x [expr {$group_x + $column * $pitch_x}]
    set y [lindex $rows [expr {$upper ? 1 : 0}]]
    set orientation [expr {$upper ? "MX" : "R0"}]
    place_macro -macro_name [lindex $srams [expr {$first + $i}]] -location [list $x $y] -orientation $orientation -exact
  }
}

foreach name $srams {
  [$block findInst $name] setPlacementStatus FIRM
}

# soft blockages over the channels around each group keep general logic out
foreach {group_x rows} [list $lower_group_x $lower_group_rows $upper_group_x $upper_group_rows] {
  lassign $rows group_y upper_y
  set x0 [expr {$group_x - $macro_edge}]
  set y0 [expr {$group_y - $macro_edge}]
  set top [expr {$upper_y + $macro_height}]
  set x1 [expr {$group_x + $group_width + $macro_edge}]
  set y1 [expr {$top + $macro_edge}]
  set mid_x [expr {$group_x + $macro_width}]
  set mid_y [expr {$group_y + $macro_height}]
  set channels [list \
    $x0 $y0 $x1 $group_y \
    $x0 $top $x1 $y1 \
    $x0 $group_y $group_x $top \
    [expr {$group_x + $group_width}] $group_y $x1 $top \
    $mid_x $group_y [expr {$group_x + $pitch_x}] $top \
    $group_x $mid_y [expr {$group_x + $group_width}] [expr {$top - $macro_height}]]
  foreach {cx0 cy0 cx1 cy1} $channels {
    set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $cx0] [ord::microns_to_dbu $cy0] \
      [ord::microns_to_dbu $cx1] [ord::microns_to_dbu $cy1]]
    $blockage setSoft
  }
}

# taps
tapcell -tapcell_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins, placed in order along one stretch of an edge
proc place_along {names layer x0 y0 dx dy} {
  set x $x0
  set y $y0
  foreach name $names {
    if {$dx == 0} {
      place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {1.0 0.3}
    } else {
      place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.14 1.0}
    }
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

# sorted by name, since get_ports returns handles whose order changes from run to run
proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  return $names
}

set vertical_pitch [expr {$pin_tracks_apart * 0.68}]
set horizontal_pitch [expr {$pin_tracks_apart * 0.46}]

# clk and camera on the notch's inner edge, from its top end down
set camera_pins [concat clk [ports_like {cam_valid cam_sol cam_eol cam_sop cam_eop cam_data*}]]
place_along $camera_pins $pin_layer_vertical_edge [expr {$notch_width - 0.5}] \
  [expr {[snap [expr {$notch_height - 60.0}] 0.68] + 0.34}] 0 [expr {-$vertical_pitch}]

# axi4 on the top edge, above the fetcher in the upper left
set axi_pins [ports_like {axi_arvalid axi_arready axi_araddr* axi_arlen* axi_rvalid axi_rready axi_rdata* axi_rresp* axi_rlast}]
set axi_span [expr {[llength $axi_pins] * $horizontal_pitch}]
place_along $axi_pins $pin_layer_horizontal_edge \
  [expr {[snap [expr {$notch_width / 2 - $axi_span / 2}] 0.46] + 0.23}] [expr {$die_height - 0.5}] $horizontal_pitch 0

# left edge: ahb-lite with its clock and reset at the top, then records, scan and test
set left_pins [concat hclk hresetn [ports_like {ahb_hsel ahb_hready ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr* \
  ahb_hwdata* ahb_hreadyout ahb_hresp ahb_hrdata*}]]
set left_pins [concat $left_pins [ports_like {rec_valid rec_ready rec_data*}]]
set left_pins [concat $left_pins [ports_like {scan_en scan_in* scan_out*}] test_mode rst_n]
place_along $left_pins $pin_layer_vertical_edge 0.5 \
  [expr {[snap [expr {$die_height - 200.0}] 0.68] + 0.34}] 0 [expr {-$vertical_pitch}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

write_db $build/2_floorplan.odb
