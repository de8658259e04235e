set database $::env(ECO_DATABASE)
set spef $::env(ECO_SPEF)
set mode $::env(ECO_MODE)
set report $::env(ECO_REPORT)
set views $::env(BUILD)/views

set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
# the fix's rounds time the base's period
set func_sdc [expr {[info exists ::env(ECO_FUNC_SDC)] ? $::env(ECO_FUNC_SDC) : "flow/constraints/vdv_eco_func.sdc"}]
set mode_sdc [list func $func_sdc capture flow/constraints/vdv_capture.sdc shift flow/constraints/vdv_shift.sdc]
set corners {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}

# timing views, the sram by its typical view at every corner
define_corners {*}[dict keys $corners]
set sc_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
dict for {corner library} $corners {
  read_liberty -corner $corner $sc_lib_dir/sky130_fd_sc_hd__$library.lib
  read_liberty -corner $corner $views/${sram_master}_TT_1p8V_25C.lib
}
read_db $database

# parasitics before the sdc, so that the port budgets count from the routed mean clock arrival, and again after it,
# because the timer keeps the reduced net models it built for that arrival and misses the sdc's port loads
# a spef name with {corner} in it gives each corner its own extraction
proc read_parasitics {} {
  foreach corner [dict keys $::corners] {
    read_spef -corner $corner [string map [list "{corner}" [dict get $::corners $corner]] $::spef]
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]
read_parasitics

# a failing path is a port path if it starts or ends at a port, an sram path if it starts or ends at a macro pin
proc path_class {path_end} {
  set pins [list [[[$path_end path] start_path] pin] [$path_end pin]]
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      return port
    }
  }
  foreach pin $pins {
    if {[[[$pin instance] cell] name] eq $::sram_master} {
      return sram
    }
  }
  return internal
}

proc unit {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  regexp {^[^./]+} [get_full_name [$pin instance]] name
  return $name
}

file mkdir [file dirname $report]
set summary [open $report.txt w]
set listing [open $report.endpoints w]
puts $listing "mode corner check slack class unit endpoint startpoint"

proc say {line} {
  puts $line
  puts $::summary $line
}

# endpoints up to these slacks are classified and listed, so a class that passes still shows its worst slack
set survey_bounds {setup 2.0 hold 0.1}
dict for {corner library} $corners {
  foreach {check side} {setup max hold min} {
    set bound [dict get $survey_bounds $check]
    set wns [sta::worst_slack -corner $corner -$side]
    set tns [sta::total_negative_slack -corner $corner -$side]
    set failing 0
    set classes {}
    set units {}
    foreach path_end [find_timing_paths -corner $corner -path_delay $side -group_path_count 1000000 \
                        -endpoint_path_count 1 -slack_max $bound -sort_by_slack] {
      set slack [sta::time_sta_ui [$path_end slack]]
      set class [path_class $path_end]
      set end [$path_end pin]
      if {![dict exists $classes $class]} {
        dict set classes $class [list 0 0 $slack]
      }
      lassign [dict get $classes $class] class_failing class_surveyed worst
      if {$slack < 0.0} {
        incr failing
        incr class_failing
        dict incr units [unit $end]
      }
      dict set classes $class [list $class_failing [incr class_surveyed] [expr {min($worst, $slack)}]]
      puts $listing [format "%s %s %s %.3f %s %s %s %s" $mode $corner $check $slack $class [unit $end] \
        [get_full_name $end] [get_full_name [[[$path_end path] start_path] pin]]]
    }
    say [format "%s %s %s: wns %.3f tns %.3f, %d failing endpoints" $mode $corner $check $wns $tns $failing]
    foreach class {internal port sram} {
      if {[dict exists $classes $class]} {
        say [format "%s %s %s %s: %d failing, %d below %+.2f, worst %.3f" $mode $corner $check $class \
          {*}[lrange [dict get $classes $class] 0 1] $bound [lindex [dict get $classes $class] 2]]
      } else {
        say [format "%s %s %s %s: none below %+.2f" $mode $corner $check $class $bound]
      }
    }
    if {[dict size $units]} {
      say [format "%s %s %s failing by unit: %s" $mode $corner $check [lsort -stride 2 -index 1 -integer -decreasing $units]]
    }
  }
}

# setup slack near the edge, where a round's repair margin reaches
set edges {-0.5 -0.25 0.0 0.25 0.5 0.75 1.0 1.25 1.5}
set counts [lrepeat [llength $edges] 0]
foreach path_end [find_timing_paths -corner ss -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                    -slack_max [lindex $edges end]] {
  set slack [sta::time_sta_ui [$path_end slack]]
  set bin 0
  while {$bin < [llength $edges] && $slack >= [lindex $edges $bin]} {
    incr bin
  }
  if {$bin < [llength $edges]} {
    lset counts $bin [expr {[lindex $counts $bin] + 1}]
  }
}
set low -inf
foreach high $edges count $counts {
  say [format "%s ss setup slack %s to %+.2f: %d endpoints" $mode $low $high $count]
  set low [format %+.2f $high]
}

# electrical limits and the worst paths at each corner
dict for {corner library} $corners {
  set file $report.$corner.electrical
  report_check_types -corner $corner -max_slew -max_capacitance -max_fanout -violators > $file
  set channel [open $file]
  set violations [regexp -all {VIOLATED} [read $channel]]
  close $channel
  say [format "%s %s electrical: %d pins over a slew, capacitance or fanout limit" $mode $corner $violations]
  report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded > $report.$corner.setup
  report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded > $report.$corner.hold
}

close $listing
close $summary
