# hold slack at the fast corner on the flow's global-route estimate or on
# the final extraction, for each register data pin and SRAM input
source $::env(FLOW_SETTINGS)
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
set ::env(RESULTS_DIR) $::env(GAP_RESULTS)
source $::env(SCRIPTS_DIR)/load.tcl
if { $::env(GAP_STAGE) eq "final" } {
  load_design 6_final.odb 6_final.sdc
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(GAP_RESULTS)/6_final.spef
  }
} else {
  load_design 5_1_grt.odb 5_1_grt.sdc
  set_propagated_clock [all_clocks]
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

set pins [concat [all_registers -data_pins] \
  [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input"]]
set out [open $::env(GAP_OUT) w]
set count 0
foreach pin $pins {
  set slack [get_property $pin slack_min]
  if { $slack eq "INF" } {
    continue
  }
  puts $out "[string map { \\ "" } [get_full_name $pin]]\t$slack"
  incr count
}
close $out
puts "hold_gap: $count endpoints"
