# the page fix of release 1.1 on the routed layout of release 1.0
# one flip-flop marks the fetcher's page as passed, and gates ahead of the d pins of the fetcher's page flags, the
# page table's valid bits and the slot freeing hold them to it. the gates read nets that the layout already has, so
# no start cell is left without a load, and none moves

set block [ord::get_db_block]
set db [ord::get_db]

proc fix_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "page fix: no instance $name"
  }
  return $inst
}

proc fix_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "page fix: [$inst getName]/$pin is not connected"
  }
  return $net
}

# nets take a suffix, since a net and a cell of one name clash in the netlist
proc fix_net {name} {
  set name ${name}_net
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "page fix: net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

# a new cell, placed at the middle of the pins that its nets already have, or beside a given cell
proc fix_cell {name master connections {beside ""}} {
  set block [ord::get_db_block]
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master eq "NULL"} {
    error "page fix: no master $master"
  }
  set inst [odb::dbInst_create $block $cell_master $name]
  set xs {}
  set ys {}
  foreach {pin net} $connections {
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {[$other getPlacementStatus] ni {PLACED LOCKED FIRM}} {
        continue
      }
      set box [$other getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    [$inst findITerm $pin] connect $net
  }
  if {$beside ne ""} {
    lassign [$beside getLocation] x y
  } elseif {[llength $xs] == 0} {
    error "page fix: $name has no placed neighbour"
  } else {
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# a gate between a flip-flop's d pin and the net that fed it, beside the flip-flop, so that its output wire stays
# short where its inputs come from far apart
proc fix_ahead_of_d {flop name master old_pin other_pins} {
  set old [fix_pin_net $flop D]
  set new [fix_net $name]
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $new
  set output [expr {[string match *nor* $master] ? "Y" : "X"}]
  fix_cell $name $master [list {*}$other_pins $old_pin $old $output $new] $flop
}

# the registers that the fix reads or changes
set has_page [fix_inst {u_fetch.has_page$_DFFE_PN0P_}]
set holds_next [fix_inst {u_fetch.fetch_holds_next$_DFF_PN0_}]
set on_scan [fix_inst {u_fetch.fetch_on_scan$_DFF_PN0_}]
set arm_own [fix_inst {u_fetch.arm_own$_DFF_PN0_}]
set page_open [fix_inst {u_fetch.page_open$_DFFE_PN0P_}]
set taken [fix_inst {u_fetch.taken_count\[0\]$_DFFE_PN0P_}]
set entry_valid {}
for {set e 0} {$e < 2} {incr e} {
  lappend entry_valid [fix_inst "u_fetch.page_lines_valid\\\[$e\\\]\$_DFFE_PN0P_"]
}
set free_fetch {}
for {set i 0} {$i < 8} {incr i} {
  lappend free_fetch [fix_inst "u_track.free_fetch\\\[$i\\\]\$_DFF_PN0_"]
}

set has_page_q [fix_pin_net $has_page Q]
set holds_next_d [fix_pin_net $holds_next D]
set on_scan_d [fix_pin_net $on_scan D]

# take, from the take counter's low bit, which toggles exactly at a take
set take [fix_net page_fix_take]
fix_cell page_fix_take sky130_fd_sc_hd__xor2_1 [list A [fix_pin_net $taken D] B [fix_pin_net $taken Q] X $take]

# passed flag: set while the fetcher has a page that is neither scan_seq nor the one before, cleared by a take
# the d pins of the two distance flags are has_page with each distance compare
set passed [odb::dbNet_create $block {u_fetch.page_passed}]
set passed_new [fix_net page_fix_passed_new]
set passed_stay [fix_net page_fix_passed_stay]
set passed_next [fix_net page_fix_passed_next]
fix_cell page_fix_passed_new sky130_fd_sc_hd__nor3b_1 [list A $holds_next_d B $on_scan_d C_N $has_page_q Y $passed_new]
fix_cell page_fix_passed_stay sky130_fd_sc_hd__nor2_1 [list A $passed B $passed_new Y $passed_stay]
fix_cell page_fix_passed_next sky130_fd_sc_hd__nor2_1 [list A $take B $passed_stay Y $passed_next]

# the flag's flip-flop, on has_page's clock leaf and reset, and after it in its scan chain
# it drives ten pins across the fetcher, so it takes has_page's size
set flop_name {u_fetch.page_passed$_DFF_PN0_}
set chain_next ""
foreach iterm [$has_page_q getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set chain_next [$iterm getInst]
  }
}
if {$chain_next eq ""} {
  error "page fix: [$has_page getName] feeds no scan input"
}
[$chain_next findITerm SCD] disconnect
fix_cell $flop_name sky130_fd_sc_hd__sdfrbp_2 [list D $passed_next CLK [fix_pin_net $has_page CLK] \
  RESET_B [fix_pin_net $has_page RESET_B] SCD $has_page_q SCE [fix_pin_net $has_page SCE] Q $passed]
[$chain_next findITerm SCD] connect $passed
puts "page fix: $flop_name scanned between [$has_page getName] and [$chain_next getName]"

# the fetcher's page counts only while it has not passed
set live [fix_net page_fix_live]
fix_cell page_fix_live sky130_fd_sc_hd__and2b_1 [list A_N $passed B $has_page_q X $live]
fix_ahead_of_d $holds_next page_fix_holds_next sky130_fd_sc_hd__and2b_1 B [list A_N $passed]
fix_ahead_of_d $on_scan page_fix_on_scan sky130_fd_sc_hd__and2b_1 B [list A_N $passed]
fix_ahead_of_d $arm_own page_fix_arm_own sky130_fd_sc_hd__and2b_1 B [list A_N $passed]

# a passed page is closed: page_open's next state is take, or its old next state while not passed
set open_kept [fix_net page_fix_open_kept]
set open_old [fix_pin_net $page_open D]
fix_cell page_fix_open_kept sky130_fd_sc_hd__and2b_1 [list A_N $passed B $open_old X $open_kept] $page_open
set open_next [fix_net page_fix_open_next]
[$page_open findITerm D] disconnect
[$page_open findITerm D] connect $open_next
fix_cell page_fix_open_next sky130_fd_sc_hd__or2_1 [list A $take B $open_kept X $open_next] $page_open

# both page-table entries go with a passed page
for {set e 0} {$e < 2} {incr e} {
  fix_ahead_of_d [lindex $entry_valid $e] page_fix_entry_valid_$e sky130_fd_sc_hd__and2b_1 B [list A_N $passed]
}

# the tracker's fetcher-page freeing compares
for {set i 0} {$i < 8} {incr i} {
  fix_ahead_of_d [lindex $free_fetch $i] page_fix_free_fetch_$i sky130_fd_sc_hd__and2_1 B [list A $live]
}

# the chain list with the new flip-flop after has_page
set chains_in [open $::env(FIX_CHAINS_IN)]
set lines [split [string trimright [read $chains_in] "\n"] "\n"]
close $chains_in
set out {}
set header -1
set inserted 0
foreach line $lines {
  if {[regexp {^chain } $line]} {
    set header [llength $out]
  }
  lappend out $line
  if {[string trim $line] eq [$has_page getName]} {
    lappend out "  $flop_name"
    lassign [lindex $out $header] word index clock count
    lset out $header "chain $index $clock [incr count]"
    incr inserted
  }
}
if {$inserted != 1} {
  error "page fix: [$has_page getName] found $inserted times in $::env(FIX_CHAINS_IN)"
}
set chains_out [open $::env(BUILD)/scan_chains.txt w]
puts $chains_out [join $out "\n"]
close $chains_out
puts "page fix: [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] page_fix_*]] gates and one flip-flop added"
