set stage_input placed
source [file join [file dirname [info script]] open.tcl]
read_sdc flow/constraints/vdv_func.sdc

set block [ord::get_db_block]

# the clock port behind a register, through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while {1} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "no clock source for [$inst getName]"
    }
    if {[string match *inv* [[$driver getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
}

# scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  lassign [clock_port $inst] port inverted
  if {$inverted} {
    error "[$inst getName] is clocked on the falling edge, which a chain would need a lockup latch for"
  }
  dict lappend domains $port $inst
}
dict for {port insts} $domains {
  puts "scan flops on $port: [llength $insts]"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chains by location: equal vertical strips, each walked in a serpentine of row bands from the top
set band_height [ord::microns_to_dbu $scan_band_height]
proc order_strips {insts count band_height} {
  set by_x [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[center $inst]}]]
  set total [llength $by_x]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set strip [lrange $by_x [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set keyed {}
    foreach entry $strip {
      lassign $entry inst x y
      set band [expr {$y / $band_height}]
      set along [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $inst $band $along]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -decreasing -index 1 $keyed]
    lappend chains [lmap entry $keyed {lindex $entry 0}]
  }
  return $chains
}

set core_chains [expr {$scan_chains - 1}]
set chains [concat [order_strips [dict get $domains $scan_core_port] $core_chains $band_height] \
  [order_strips [dict get $domains $scan_fabric_port] 1 $band_height]]
if {[dict size $domains] != 2} {
  error "expected scan flops on two clocks, found [dict keys $domains]"
}

# each synchronizer's first stage goes right ahead of the flop that it feeds, so no chain ends on it
# and the first stage's output reaches only its second stage
set moved 0
foreach inst [$block getInsts] {
  if {![regexp $scan_sync_first_stage [$inst getName]] || [[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set next ""
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} {
    error "[$inst getName] feeds no second stage"
  }
  set chains [lmap chain $chains {lsearch -all -inline -not -exact $chain $inst}]
  set chains [lmap chain $chains {
    set at [lsearch -exact $chain $next]
    expr {$at < 0 ? $chain : [linsert $chain $at $inst]}
  }]
  incr moved
}
puts "synchronizer first stages placed ahead of their second stage: $moved"

# stitch: scan_in through a port buffer, Q to SCD along the chain, the last Q to the scan_out buffer
set port_buffer [[ord::get_db] findMaster $scan_port_buffer]
set enable_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set enable_net [[$enable_buffer findITerm X] getNet]
set list_file [open $::env(BUILD)/scan_chains.txt w]
for {set k 0} {$k < $scan_chains} {incr k} {
  set chain [lindex $chains $k]
  set first [lindex $chain 0]

  set in_net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$k"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$k"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm X] connect $buffered
  set pin_box [[lindex [[$block findBTerm "scan_in\[$k\]"] getBPins] 0] getBBox]
  $buffer setLocation [expr {[$pin_box xMax] + [ord::microns_to_dbu 5]}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED

  set previous $buffered
  set index 0
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $enable_net
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "scan_chain_${k}_$index"]
    }
    set previous [$q getNet]
    incr index
  }

  set out_driver ""
  foreach iterm [[[$block findBTerm "scan_out\[$k\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_driver [$iterm getInst]
    }
  }
  set out_input [$out_driver findITerm A]
  if {$out_input eq "NULL"} {
    error "scan_out\[$k\] has no port buffer"
  }
  set tie_net [$out_input getNet]
  $out_input disconnect
  $out_input connect $previous
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      set tie [$iterm getInst]
      if {[llength [$tie_net getITerms]] == 1 && [string match *conb* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
        break
      }
    }
  }

  set last [lindex $chain end]
  if {[regexp $scan_sync_first_stage [$last getName]]} {
    error "chain $k ends on the synchronizer stage [$last getName]"
  }
  set port [lindex [clock_port $first] 0]
  puts "chain $k on $port: [llength $chain] flops, ends on [$last getName]"
  puts $list_file "chain $k $port [llength $chain]"
  foreach inst $chain {
    puts $list_file "  [string map {\\ {}} [$inst getName]]"
  }
}
close $list_file

# every scan flop, clock gates aside, now shifts on scan_en
set loose 0
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce ne "NULL" && [$sce getNet] eq "NULL"} {
    incr loose
  }
}
if {$loose} {
  error "$loose scan enable pins are unconnected"
}

# the enable tree and the long chain links get buffers, then everything is legalised
# with scan_en held at 0 the enable net is a constant, which repair would leave alone
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement
set enable_nets [dict create]
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce ne "NULL"} {
    dict incr enable_nets [[$sce getNet] getName]
  }
}
puts "scan enable: [dict size $enable_nets] nets, largest fanout [tcl::mathfunc::max {*}[dict values $enable_nets]]"
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/scanned.odb
