source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] weak_drivers.tcl]
source [file join [file dirname [info script]] kit_rc.tcl]
set build $::env(BUILD)
set input [expr {[info exists ::env(ROUTE_ECO_INPUT)] ? $::env(ROUTE_ECO_INPUT) : "$build/routed.odb"}]
# the spefs of the input, one for each corner, as PREFIX_slow.spef, PREFIX_fast.spef and PREFIX_typical.spef
set spef [expr {[info exists ::env(ROUTE_ECO_SPEF)] ? $::env(ROUTE_ECO_SPEF) : "$build/routed"}]
set edits [expr {[info exists ::env(ROUTE_ECO_EDITS)] ? $::env(ROUTE_ECO_EDITS) \
  : [file join [file dirname [info script]] eco_electrical.tcl]}]
set output [expr {[info exists ::env(ROUTE_ECO_OUTPUT)] ? $::env(ROUTE_ECO_OUTPUT) : "$build/route_eco.odb"}]
set reports $build/reports/[file rootname [file tail $output]]
file mkdir $build/reports

# timing views and the database
set sc_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib $build/views/${sram_master}_TT_1p8V_25C.lib
# the typical corner is timed here for the clock-pin slew limit, which sign-off sets at typical
define_corners slow fast typical
read_liberty -corner slow $sc_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $sc_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner typical $sc_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $sram_lib
read_liberty -corner typical $sram_lib
read_db $input
# fillers come out before any parasitics are estimated, which a later removal leaves inconsistent (EST-0104)
remove_fillers
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells */$pattern]
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set block [ord::get_db_block]
foreach master $weak_drivers {
  set_dont_use [get_lib_cells */$master]
}

set ::clock_tree_built 1
read_sdc flow/constraints/vdv_func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# routed timing on the extraction of the input
# the placement estimate comes first and the spef then replaces it on every routed net, so that the nets which the
# edits make are timed on an estimate and not as bare pins
estimate_parasitics -placement
kit_read_spef $spef {slow fast typical}
# the port budgets count from the tree's mean arrival as measured when the constraints are read, so they are read
# again on the extracted parasitics, and the parasitics once more after them
read_sdc flow/constraints/vdv_func.sdc
estimate_parasitics -placement
kit_read_spef $spef {slow fast typical}
report_slack "before the round"
report_port_registers
report_sram_clocks
report_check_types -max_slew -max_capacitance -max_fanout -violators

# each cell's master and place, and each net's pins, to find what a step changes
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# new, resized and moved cells are legalized with every other cell locked, then the wires of their nets, of every net
# whose pins changed, and of every net with a wire over one of those cells on the cell layers are taken up
# a cell counts as unchanged only with its master, place and orientation as before the edits, since a delay buffer
# that the edits add under the name of one they removed stands where the branch it drives stands
# existing wires are kept as they are by the router's first passes, so a wire left over a new cell's pins ends as a
# short that those passes cannot mend
proc settle_changes {cells_before nets_before} {
  set block [ord::get_db_block]
  set locked {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed [$inst getName]
    }
  }
  # a site of space beside each changed cell, so that its neighbours keep their pin access
  if {[llength $changed]} {
    set_placement_padding -instances [get_cells -quiet $changed] -left 1 -right 1
  }
  set wanted {}
  foreach name $changed {
    dict set wanted $name [[$block findInst $name] getLocation]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # the router cannot mend an illegal placement, so the round stops before routing on one
  if {[catch {check_placement -verbose} message]} {
    write_db [file rootname $::output]_failed.odb
    error "the edits leave an illegal placement: $message"
  }
  # how far legalization moved each new or resized cell from where the edits put it
  set displaced {}
  dict for {name location} $wanted {
    lassign $location x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    lappend displaced [list $name [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]]
  }
  set displaced [lsort -real -decreasing -index 1 $displaced]
  set far 0
  foreach entry $displaced {
    if {[lindex $entry 1] > 10.0} {
      incr far
    }
  }
  puts "legalized cells: [llength $displaced], moved over 10 um: $far, farthest: [join [lmap entry [lrange $displaced 0 4] {format {%s %.1f um} {*}$entry}] {, }]"

  set added 0
  set resized 0
  set moved 0
  set touched {}
  set footprints {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      incr added
    } else {
      lassign [dict get $cells_before $name] master location orient
      if {$master ne [[$inst getMaster] getName]} {
        incr resized
      } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
      } else {
        continue
      }
    }
    lappend footprints [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name pins} [net_pins] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name [$block findNet $name]
    }
  }
  set removed 0
  dict for {name state} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }

  # wires over the changed cells, found by a pass over every routed shape in a grid of 20 um bins
  set bin 20000
  set bins {}
  foreach box $footprints {
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict lappend bins "$x $y" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  # wires on li1 and met1, and vias that land on met1 or met2, reach the cells' own shapes and pin access
  set covering 0
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $touched [$net getName]]} {
      continue
    }
    $path_iterator begin $wire
    set hit 0
    while {!$hit && [$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set layer [[$path_shape cget -layer] getName]
        if {[$shape isVia] ? $layer ni {met1 met2} : $layer ni {li1 met1}} {
          continue
        }
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        for {set x [expr {$x0 / $bin}]} {!$hit && $x <= $x1 / $bin} {incr x} {
          for {set y [expr {$y0 / $bin}]} {!$hit && $y <= $y1 / $bin} {incr y} {
            if {![dict exists $bins "$x $y"]} {
              continue
            }
            foreach box [dict get $bins "$x $y"] {
              lassign $box bx0 by0 bx1 by1
              if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
                set hit 1
                break
              }
            }
          }
        }
        if {$hit} {
          break
        }
      }
    }
    if {$hit} {
      dict set touched [$net getName] $net
      incr covering
    }
  }

  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr unrouted
    }
  }
  puts "route eco: cells added $added, resized $resized, moved $moved, removed $removed;\
 nets touched [dict size $touched] ($covering with wires over changed cells), nets to route $unrouted"
  return [list $added $resized $moved $removed $unrouted]
}

# detailed route, with up to two retries
# the router can stop on a pin without access point (DRT-1231) on a net that the round did not touch. The five pins
# lost in the runs of record runs/route-eco-access.rst were flip-flops' RESET_B pins whose shape reaches 0.055 um past
# a gcell boundary at a multiple of 7 gcells while all their access points lie on the near side. Taking up the lost
# pin's net alone moved the loss to another pin, so the first retry takes up the wires of every net on each cell
# named. The last retry takes up every signal wire and routes the whole block again from its guides, which the
# round's incremental global route has brought up to date: it is taken on a pin lost a second time, and on a route
# that ends with violations
set route_retries {}
proc route_round {report} {
  set block [ord::get_db_block]
  set reroutes 0
  set tiers {"the wires of every net on each named cell" "every signal wire"}
  set tier 0
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter $::detail_route_iterations \
      -save_guide_updates -verbose 1} message]
    set log [utl::teeStringEnd]
    set passes {}
    foreach {line count} [regexp -all -inline {Number of violations = (\d+)} $log] {
      lappend passes $count
    }
    set pins {}
    if {!$failed} {
      if {[llength $passes] && [lindex $passes end] == 0} {
        return [list $passes $reroutes]
      }
      set why "the route ends with violations: [join $passes { }]"
      if {$tier >= [llength $tiers]} {
        write_db [file rootname $::output]_failed.odb
        error "the detailed route ends with violations with every signal wire taken up: [join $passes { }], see $report"
      }
      # violations are not a cell's, so the retry takes up every signal wire
      set tier [expr {[llength $tiers] - 1}]
    } else {
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
      if {[llength $pins] == 0} {
        error $message
      }
      set why "no access point at [join [lmap {line pin} $pins {set pin}] {, }]"
      if {$tier >= [llength $tiers]} {
        write_db [file rootname $::output]_failed.odb
        error "the router still loses access points with every signal wire taken up: [join [lmap {line pin} $pins {set pin}] {, }]"
      }
    }
    set nets {}
    if {$tier == 0} {
      foreach {line pin} $pins {
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL"} {
          error "the router names a pin of a cell that the database does not hold: $pin"
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
          }
        }
      }
    } else {
      foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    }
    set taken 0
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr taken
      }
    }
    incr reroutes $taken
    set what [lindex $tiers $tier]
    puts "route eco: $why; attempt [expr {$attempt + 1}] takes up $what ($taken wires)"
    lappend ::route_retries "[file tail $report]: $why; $what taken up ($taken wires)"
    incr tier
  }
}

# the incremental route's overflow is reported, and the round's gate is the detailed route, which must end with no
# violation. The router has written its congestion report under a garbled name in the working folder, so the
# overflow is read from its log and not from the report's presence
set incremental_overflows 0
proc end_global_route {report} {
  file delete $report
  utl::teeStringBegin
  global_route -end_incremental -allow_congestion -congestion_report_file $report
  set log [utl::teeStringEnd]
  if {[string match "*GRT-0115*" $log] || [file exists $report]} {
    incr ::incremental_overflows
    puts "route eco: the incremental global route ends with congestion"
  }
}

# the edits inside an incremental global route
set cells_before [cell_states]
set nets_before [net_pins]
global_route -start_incremental
source $edits
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
lassign [settle_changes $cells_before $nets_before] added resized moved removed rerouted
end_global_route ${reports}_congestion.rpt

lassign [route_round ${reports}_drc.rpt] passes extra
set drc_passes [list $passes]
incr rerouted $extra

# rerouted long nets can break the antenna ratio again
set antenna_rounds 0
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas -report_file ${reports}_antenna_$round.rpt]
  if {$antennas == 0} {
    break
  }
  incr antenna_rounds
  set cells_before [cell_states]
  set nets_before [net_pins]
  global_route -start_incremental
  # the repair takes one iteration on detailed routes (GRT-0121), so the loop repeats it
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
  lassign [settle_changes $cells_before $nets_before] diodes - - - unrouted
  incr added $diodes
  incr rerouted $unrouted
  end_global_route ${reports}_congestion_$round.rpt
  lassign [route_round ${reports}_drc_$round.rpt] passes extra
  lappend drc_passes $passes
  incr rerouted $extra
}
set antennas [check_antennas -report_file ${reports}_antenna.rpt]

# fill and supplies
filler_placement $filler_cells
global_connect
check_placement -verbose
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}

# the router counts no open, so every net with two pins or more must have a wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}

puts "route eco round: cells added $added, resized $resized, moved $moved, removed $removed; nets rerouted $rerouted;\
 drc per pass [join [lmap passes $drc_passes {join $passes " "}] " | "]; antenna rounds $antenna_rounds,\
 antenna nets $antennas; incremental routes with congestion $incremental_overflows"
foreach retry $route_retries {
  puts "route eco retry: $retry"
}
if {$antennas != 0 || $loose != 0 || $unrouted != 0} {
  write_db [file rootname $output]_failed.odb
  error "the round ends with $antennas antenna nets, $unrouted unrouted nets and $loose loose supply pins"
}
write_db $output
