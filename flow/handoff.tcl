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
  # the timer's own settings for the views
  if { [info exists ::env(VIEWS_TOOL_TCL)] } {
    source $::env(VIEWS_TOOL_TCL)
  }
  report_worst_slack -max
  report_worst_slack -min
}

proc read_text { path } {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# {pin clock type edge first last value}: each setup and hold table of a
# model's input pins, its lines and its entry at zero transitions
proc check_tables { lines } {
  set starts {}
  set template ""
  set tables {}
  set pin ""
  set clock ""
  set type ""
  set first -1
  set number -1
  foreach line $lines {
    incr number
    if { [regexp {^\s*lu_table_template\((\S+)\)} $line -> template] } {
      continue
    }
    if { $template ne "" && [regexp {^\s*index_[12]\("([^,"]+)} $line -> start] } {
      dict lappend starts $template $start
      continue
    }
    if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
      set template ""
      set clock ""
      set type ""
      continue
    }
    if { [regexp {^\s*related_pin : "([^"]+)"} $line -> clock] } {
      continue
    }
    if { [regexp {^\s*timing_type : (\w+);} $line -> type] } {
      continue
    }
    if { $type in {setup_rising hold_rising} && [regexp {^\s*(rise|fall)_constraint\((\S+)\)} $line -> edge table] } {
      if { [dict get $starts $table] ne {0 0} } {
        utl::error FLW 305 "table $table of $pin does not start at zero transitions"
      }
      set first [expr { $number + 1 }]
      set value ""
      continue
    }
    if { $first >= 0 } {
      if { $value eq "" && [regexp {values\("(-?[0-9.e-]+)} $line -> value] } {
      }
      if { [regexp {\);\s*$} $line] } {
        lappend tables $pin $clock $type $edge $first $number $value
        set first -1
      }
    }
  }
  if { [llength $tables] == 0 } {
    utl::error FLW 306 "no setup or hold tables in the model"
  }
  return $tables
}

# timing model of one corner
# one corner a session, because with several corners loaded the fast model
# takes the slow corner's delays
if { [info exists ::env(HANDOFF_CORNER)] } {
  read_timing
  write_timing_model -library_name [file rootname [file tail $::env(HANDOFF_OUT)]] $::env(HANDOFF_OUT)

  # The model writer leaves out arcs that start at an output pin, such as CON
  # to SN of the full adders, and its setup checks then read short of the
  # block's own timing (8 ps at FF into u_event_in.credit_ready). Each input's
  # setup and hold are therefore measured here with the whole timer, at zero
  # transitions and no uncertainty, and a table that reads less is raised to
  # the measured value at its first entry.
  set text [read_text $::env(HANDOFF_OUT)]
  set lines [split $text \n]
  set tables [check_tables $lines]
  set_clock_uncertainty 0 [all_clocks]
  set raised 0
  set worst 0.0
  foreach { pin clock type edge first last value } $tables {
    set port [get_ports $pin]
    set_input_delay 0 -clock $clock $port
    set side [expr { $type eq "setup_rising" ? "max" : "min" }]
    set found ""
    foreach path [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $side -group_path_count 20] {
      # a path on to an output belongs to the model's delay arcs
      if { ![[$path pin] is_top_level_port] } {
        set found $path
        break
      }
    }
    if { $found eq "" } {
      continue
    }
    set slack [expr { [$found slack] * 1e12 }]
    set period [expr { [get_property [get_clocks $clock] period] }]
    set measured [expr { $side eq "max" ? $period - $slack : -$slack }]
    set shift [expr { $measured - $value }]
    if { $shift < 0.05 } {
      continue
    }
    incr raised
    set worst [expr { max($worst, $shift) }]
    puts [format "raised %s %s %s by %.2f ps (%.2f to %.2f)" $pin $type $edge $shift $value $measured]
    for { set line $first } { $line <= $last } { incr line } {
      regsub -all {(-?[0-9]+(?:\.[0-9]+)?(?:e-?[0-9]+)?)} [lindex $lines $line] "\[format %.2f \[expr {\\1 + $shift}\]\]" script
      lset lines $line [subst -nobackslashes -novariables $script]
    }
  }
  puts [format "raised %d check tables, at most by %.2f ps" $raised $worst]
  set channel [open $::env(HANDOFF_OUT) w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  if { ![info exists ::env(HANDOFF_ARRIVAL)] } {
    exit
  }

  # The mean arrival is taken here, from the clock pins with no driver. Sign-off
  # counts each budget from the register nearest that mean, at its late arrival
  # on max paths and its early arrival on min paths, so both are kept too.
  set channel [open $::env(HANDOFF_ARRIVAL) w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set time [mean_clock_arrival $name]
    set pin [lindex [at_mean_arrival $name] end]
    with_output_to_variable text { report_arrival -digits 6 $pin }
    if { ![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
      utl::error FLW 304 "no rising arrival of $name at [get_full_name $pin]"
    }
    puts $channel [format "%s %.1f %.1f %.1f" $name $time $early $late]
    puts [format "arrival %s mean %.1f, at %s early %.1f late %.1f" $name $time [get_full_name $pin] $early $late]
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
  set references {}
  foreach path $::env(HANDOFF_ARRIVALS) {
    regexp {_([A-Z]+)\.arrival$} $path -> corner
    foreach { clock time early late } [read_text $path] {
      dict set arrivals $clock $corner $time
      dict set references $clock $corner [list $early $late]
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
  puts $channel "# Early and late arrival, from the clock pins, of the register nearest the mean."
  puts $channel "set imola_cqs_reference_arrival {$references}"
  close $channel
  exit
}

# abstract
read_db $::env(HANDOFF_DB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)

# The bloated M7 obstruction also covers the supply straps, so a chip router
# reads every via or stub that lands on them as a short. The obstruction is
# rewritten to leave each M7 supply strap open, grown by the wide-metal M7
# spacing. The columns between the straps' ends and the outline stay
# obstructed, because some of them carry signal wires.
# scripts/check_openings.py confirms on the GDS that the openings hold no
# other metal.
set clearance [expr { [info exists ::env(HANDOFF_M7_CLEARANCE)] ? $::env(HANDOFF_M7_CLEARANCE) : 0.072 }]
set channel [open $::env(HANDOFF_OUT)]
set text [read $channel]
close $channel

if { ![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height] } {
  utl::error FLW 310 "abstract: no SIZE"
}
set openings {}
foreach net {VDD VSS} {
  if { ![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $text -> pin] } {
    utl::error FLW 311 "abstract: no pin $net"
  }
  set layer ""
  foreach line [split $pin "\n"] {
    if { [lindex $line 0] eq "LAYER" } {
      set layer [lindex $line 1]
    } elseif { [lindex $line 0] eq "RECT" && $layer eq "M7" } {
      lassign [lrange $line 1 4] left bottom right top
      lappend openings [list [expr { $left - $clearance }] [expr { $bottom - $clearance }] \
        [expr { $right + $clearance }] [expr { $top + $clearance }]]
    }
  }
}
if { [llength $openings] == 0 } {
  utl::error FLW 312 "abstract: no M7 supply straps"
}

set whole "\n    LAYER M7 ;\n     RECT  0 0 $width $height ;\n"
set at [string first $whole $text]
if { $at < 0 || [string first $whole $text [expr { $at + 1 }]] >= 0 } {
  utl::error FLW 313 "abstract: no single M7 obstruction over the block"
}

set rectangles {}
set edge 0.0
foreach opening [lsort -real -index 0 $openings] {
  lassign $opening left bottom right top
  if { $left > $edge } {
    lappend rectangles [list $edge 0 $left $height]
  }
  if { $bottom > 0 } {
    lappend rectangles [list $left 0 $right $bottom]
  }
  if { $top < $height } {
    lappend rectangles [list $left $top $right $height]
  }
  set edge [expr { max($edge, $right) }]
}
if { $edge < $width } {
  lappend rectangles [list $edge 0 $width $height]
}
set lines "\n    LAYER M7 ;\n"
foreach rectangle $rectangles {
  append lines [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}$rectangle]
}
set text [string replace $text $at [expr { $at + [string length $whole] - 1 }] $lines]
set channel [open $::env(HANDOFF_OUT) w]
puts -nonewline $channel $text
close $channel
utl::info FLW 314 "abstract: [llength $openings] M7 supply straps left open, [llength $rectangles] obstruction rectangles"

