source flow/scripts/settings.tcl
set handoff $::env(HANDOFF_DIR)
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

read_db $::env(HANDOFF_FROM)/final.odb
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

proc box_text {box} {
  return [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# database ports
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [box_text $box]
    }
  }
  dict set ports [$bterm getName] [list [string tolower [$bterm getIoType]] [lsort $shapes]]
}

# abstract: signal pins as placed, one layer each
read_lef -library $handoff/vdv.lef
set master [[ord::get_db] findMaster vdv]
expect {$master ne "NULL"} "the abstract holds the macro vdv"
expect {[$master getWidth] == [[$block getDieArea] dx] && [$master getHeight] == [[$block getDieArea] dy]} \
  [format "abstract size %.2f x %.2f um" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
set abstract_pins {}
set supply_shapes {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [box_text $box]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply_shapes [$mterm getName] $shapes
  } else {
    dict set abstract_pins [$mterm getName] [list [string tolower [$mterm getIoType]] [lsort $shapes]]
  }
}
set missing {}
set different {}
dict for {name port} $ports {
  if {![dict exists $abstract_pins $name]} {
    lappend missing $name
  } elseif {[dict get $abstract_pins $name] ne $port} {
    lappend different $name
  }
}
set extra [lmap name [dict keys $abstract_pins] {expr {[dict exists $ports $name] ? [continue] : $name}}]
expect {[llength $missing] == 0 && [llength $extra] == 0} \
  "abstract signal pins match the database's [dict size $ports] ports (missing: [lrange $missing 0 4], extra: [lrange $extra 0 4])"
expect {[llength $different] == 0} "abstract pins have the database's direction, layer and shape (differ: [lrange $different 0 4])"

# abstract: every met5 strap of each supply net is a pin shape of that net, and nothing else is
foreach net_name {VPWR VGND} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "met5"} {
        lappend straps [box_text $wire]
      }
    }
  }
  set pin_shapes [expr {[dict exists $supply_shapes $net_name] ? [dict get $supply_shapes $net_name] : {}}]
  set uncovered [lmap strap $straps {expr {$strap in $pin_shapes ? [continue] : $strap}}]
  set off_met5 [lsearch -all -inline -not -glob $pin_shapes "met5 *"]
  expect {[llength $straps] > 0 && [llength $uncovered] == 0 && [llength $off_met5] == 0} \
    "$net_name: [llength $straps] met5 straps, each a pin shape ([llength $uncovered] missing, [llength $off_met5] shapes off met5)"
}

# abstract: obstructions cover the l on li1 to the top signal layer, leave the notch free and keep off met5
set l_shapes [list [format "0.000 0.000 %.3f %.3f" $notch_width $die_height] \
  [format "%.3f %.3f %.3f %.3f" $notch_width $notch_height $die_width $die_height]]
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [lrange [box_text $box] 1 end]
}
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set signal_layers [lrange $routing_layers 0 [lsearch $routing_layers $max_routing_layer]]
foreach layer_name $signal_layers {
  set shapes [expr {[dict exists $obstructions $layer_name] ? [lsort [dict get $obstructions $layer_name]] : {}}]
  expect {$shapes eq [lsort $l_shapes]} "obstruction on $layer_name is the l ($shapes)"
}
set other_layers [lmap name [dict keys $obstructions] {expr {$name in $signal_layers ? [continue] : $name}}]
expect {[llength $other_layers] == 0} "no obstruction above $max_routing_layer or off the routing layers ($other_layers)"

# abstract: every input carries a gate area, every output a diffusion area
set pin_bodies {}
set input [open $handoff/vdv.lef]
while {[gets $input line] >= 0} {
  if {[regexp {^  PIN (\S+)} $line -> pin_name]} {
    dict set pin_bodies $pin_name ""
  } elseif {[regexp {^  END } $line]} {
    set pin_name ""
  } elseif {[info exists pin_name] && $pin_name ne ""} {
    dict append pin_bodies $pin_name "$line\n"
  }
}
close $input
set bare {}
set open_inside {}
dict for {name body} $pin_bodies {
  if {![regexp {USE SIGNAL} $body]} {
    continue
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0} {
    lappend open_inside $name
    continue
  }
  set wanted [expr {[regexp {DIRECTION INPUT} $body] ? "ANTENNAGATEAREA" : "ANTENNADIFFAREA"}]
  if {![regexp $wanted $body]} {
    lappend bare $name
  }
}
expect {[llength $bare] == 0} \
  "antenna areas on every signal pin that reaches a cell ([llength $bare] without: [lrange $bare 0 4]; none inside: $open_inside)"

# timing models: one per corner, each with the database's ports and the two supply pins
foreach corner $corners {
  read_liberty $handoff/vdv_$corner.lib
  set library [get_libs $::env(HANDOFF_NAME)_$corner]
  set model_pins {}
  foreach pin [get_lib_pins [get_name $library]/vdv/*] {
    if {![$pin is_bus]} {
      dict set model_pins [get_name $pin] [get_property $pin direction]
    }
  }
  set differ {}
  dict for {name port} $ports {
    if {![dict exists $model_pins $name] || [dict get $model_pins $name] ne [lindex $port 0]} {
      lappend differ $name
    }
  }
  set extra [lmap name [dict keys $model_pins] {expr {[dict exists $ports $name] ? [continue] : $name}}]
  set supplies {}
  set port_iterator [[lindex [get_lib_cells [get_name $library]/vdv] 0] liberty_port_iterator]
  while {[$port_iterator has_next]} {
    set port [$port_iterator next]
    if {[$port is_pwr_gnd]} {
      lappend supplies [$port name]
    }
  }
  $port_iterator finish
  expect {[llength $differ] == 0 && [llength $extra] == 0} \
    "$corner model: [dict size $model_pins] pins with the database's names and directions (differ: [lrange $differ 0 4], extra: [lrange $extra 0 4])"
  expect {[lsort $supplies] eq {VGND VPWR}} "$corner model: supply pins $supplies"
}

if {$failures} {
  puts "hand-off check: $failures failed"
  exit 1
}
puts "hand-off check: all passed"
