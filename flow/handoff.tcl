# block views for the chip, written from the final database

foreach name { HANDOFF_DB HANDOFF_OUT } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 301 "$name is not set"
  }
}

proc read_timing { } {
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_db $::env(HANDOFF_DB)
  set ::clock_tree_built 1
  foreach sdc $::env(HANDOFF_SDC) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  read_spef $::env(HANDOFF_SPEF)
  report_worst_slack -max
  report_worst_slack -min
}

proc read_text { path } {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# timing model of one corner
# one corner a session, because with several corners loaded the fast model
# takes the slow corner's delays
if { [info exists ::env(HANDOFF_CORNER)] } {
  read_timing
  write_timing_model -library_name imola_cqs_$::env(HANDOFF_CORNER) $::env(HANDOFF_OUT)

  # The mean arrival is taken here, from the clock pins with no driver and no
  # derates, because that is the latency that a model's ports add to a budget.
  set channel [open $::env(HANDOFF_ARRIVAL) w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set time [mean_clock_arrival $name]
    puts $channel [format "%s %.1f" $name $time]
    puts [format "mean arrival %s %.1f" $name $time]
  }
  close $channel
  exit
}

# constraints of one mode, standing alone
# The port delays are resolved against the built tree at the slow corner,
# where the budgets hold, and keep their reference pins. The driving cell
# loses its library, which names the slow corner.
if { [info exists ::env(HANDOFF_MODE)] } {
  read_timing
  set written $::env(HANDOFF_OUT).timer
  write_sdc -digits 4 $written
  set text [regsub -all -line {^(set_driving_cell) -library \S+} [read_text $written] {\1}]
  file delete $written
  if { [regexp -line {^\s*source\s} $text] || [string first /opt/ $text] >= 0 } {
    utl::error FLW 302 "the written constraints still name another file"
  }

  set arrivals {}
  foreach path $::env(HANDOFF_ARRIVALS) {
    regexp {_([A-Z]+)\.arrival$} $path -> corner
    foreach { clock time } [read_text $path] {
      dict set arrivals $clock $corner $time
    }
  }
  if { [dict size $arrivals] == 0 } {
    utl::error FLW 303 "no clock arrivals in $::env(HANDOFF_ARRIVALS)"
  }

  set channel [open $::env(HANDOFF_OUT) w]
  puts $channel "# $::env(HANDOFF_MODE) mode of imola_cqs, times in ps, loads in fF"
  puts -nonewline $channel $text
  puts $channel ""
  puts $channel "# Mean clock arrival at the block's registers from its clock pins, by corner."
  puts $channel "# With a timing model, add it to each input delay and take it off each output delay."
  puts $channel "set imola_cqs_clock_arrival {$arrivals}"
  close $channel
  exit
}

# abstract
read_db $::env(HANDOFF_DB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
