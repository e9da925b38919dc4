# each corner reads the extracted parasitics on its own
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/6_timing.rpt
file delete $report
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end >> $report
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end >> $report
}
report_checks -path_delay max -corner slow >> $report
report_checks -path_delay min -corner fast >> $report

# bank macros to scheduler registers
set banks {}
foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
  if { [string match u_bank* [get_full_name $cell]] } {
    lappend banks $cell
  }
}
report_checks -path_delay max -corner slow -from $banks -to [get_cells u_sched*] >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
