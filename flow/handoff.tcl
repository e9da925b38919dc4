# block views for the chip, written from the final database

foreach name { HANDOFF_DB HANDOFF_OUT } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 301 "$name is not set"
  }
}

# timing model of one corner
# one corner a session, because with several corners loaded the fast model
# takes the slow corner's delays
if { [info exists ::env(HANDOFF_CORNER)] } {
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_db $::env(HANDOFF_DB)
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(HANDOFF_SPEF)
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name imola_cqs_$::env(HANDOFF_CORNER) $::env(HANDOFF_OUT)
} else {
  read_db $::env(HANDOFF_DB)
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
}
