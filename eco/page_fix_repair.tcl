# repair after the page fix, at the base's period, on the edited layout's own extraction
# the parasitics are read again after the sdc, because the timer keeps the net models that the port budgets' mean
# clock arrival built and would miss the sdc's port loads
read_sdc flow/constraints/vdv_func.sdc
kit_read_spef $::env(ROUTE_ECO_SPEF) {slow fast typical}

# only the fix's own cells and the signal nets on their pins may change, so repair adds buffers on those nets and
# resizes only new cells. a resized start cell would be moved by legalization
set block [ord::get_db_block]
set fix_nets {}
set fix_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match page_fix_* $name] && $name ne {u_fetch.page_passed$_DFF_PN0_}} {
    continue
  }
  incr fix_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set fix_nets [$net getName] 1
    }
  }
}
# the antenna diodes that the edit round put on the fix's nets may be moved behind a new buffer too
set fix_diodes {}
dict for {name dummy} $fix_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $antenna_diode} {
      dict set fix_diodes [[$iterm getInst] getName] 1
    }
  }
}
set kept_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match page_fix_* $name] || $name eq {u_fetch.page_passed$_DFF_PN0_} || [dict exists $fix_diodes $name]} {
    continue
  }
  $inst setDoNotTouch 1
  lappend kept_cells $inst
}
set kept_nets {}
foreach net [$block getNets] {
  if {![dict exists $fix_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
puts "page fix repair: $fix_cells cells, [dict size $fix_diodes] diodes and [dict size $fix_nets] nets of the fix free, [llength $kept_cells] cells and\
 [llength $kept_nets] nets kept"

# slew, capacitance and fanout, then setup and hold
repair_design -verbose
repair_timing -setup -setup_margin $setup_repair_margin -verbose
repair_timing -hold -hold_margin $hold_repair_margin -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators

foreach inst $kept_cells {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
