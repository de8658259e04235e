set stage_input placed
set core_period $::env(CORE_PERIOD)
source [file join [file dirname [info script]] open.tcl]
read_sdc flow/constraints/vdv_func.sdc

# placed timing at the slow corner, ideal clocks, with the sdc's derates and uncertainty
estimate_parasitics -placement
set report $build/reports/timing_$core_period.rpt
file mkdir [file dirname $report]
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "core period $core_period: wns [sta::format_time [sta::worst_slack_cmd max] 3] tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"

# the accumulator copies keep their own margin, since a miss there repeats in every copy
set accumulators [get_cells {u_track.u_rows*u_acc*}]
report_checks -corner slow -path_delay max -to $accumulators -format end -group_path_count 1 >> $report
set accumulator_slack [sta::format_time [sta::worst_slack_cmd max] 3]
foreach path [find_timing_paths -path_delay max -to $accumulators -group_path_count 1] {
  set accumulator_slack [sta::format_time [$path slack] 3]
}
puts "core period $core_period: accumulator slack $accumulator_slack"
