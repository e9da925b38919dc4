proc stop { message } {
  puts "FAIL check_clock: $message"
  exit 1
}

proc require { names } {
  foreach name $names {
    if { ![info exists ::env($name)] || $::env($name) eq "" } {
      stop "$name is not set"
    }
  }
}

proc readable { paths } {
  foreach path $paths {
    if { ![file readable $path] } {
      stop "cannot read $path"
    }
  }
}

proc plain { name } {
  return [string map { \\ "" } $name]
}

proc run_checks { } {
  # design and one corner
  require { CHECK_LEFS CHECK_DEF CHECK_LIBS CHECK_SDC CHECK_CORNER }
  set estimate [expr { [info exists ::env(CHECK_ESTIMATE)] && $::env(CHECK_ESTIMATE) }]
  if { $estimate } {
    require CHECK_RC
    readable $::env(CHECK_RC)
  } else {
    require CHECK_SPEF
    readable $::env(CHECK_SPEF)
  }
  readable [concat $::env(CHECK_LEFS) $::env(CHECK_DEF) $::env(CHECK_LIBS) $::env(CHECK_SDC)]
  set corner $::env(CHECK_CORNER)

  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  if { [catch { read_def $::env(CHECK_DEF) } message] } {
    stop "cannot read $::env(CHECK_DEF) ($message)"
  }
  suppress_message STA 1212
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
  }

  # arrivals are taken without the SDC's OCV derates, which belong to the
  # timing budget and would widen the skew by a tenth of the insertion delay
  unset_timing_derate
  set_propagated_clock [all_clocks]
  if { $estimate } {
    source $::env(CHECK_RC)
    estimate_parasitics -placement
    puts "NOTE $corner: wires estimated from placement, no extracted parasitics"
  } else {
    if { [catch { read_spef $::env(CHECK_SPEF) } message] } {
      stop "cannot read $::env(CHECK_SPEF) ($message)"
    }
  }
  sta::worst_slack_cmd max

  # sinks
  # the register query leaves the macro clock pins out, so they are added
  # from the macros, and clock gates are taken out as part of the tree
  set clock_name core_clk
  set clock [lindex [get_clocks -quiet $clock_name] 0]
  if { $clock eq "" } {
    stop "no clock $clock_name"
  }
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set gate 0
    foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
      if { [sta::is_clock $output] } {
        set gate 1
      }
    }
    if { !$gate } {
      lappend sinks $pin
    }
  }
  set flops [llength $sinks]

  set macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    incr macros
    set found 0
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
      if { [sta::pin_direction $pin] eq "input" && [sta::is_clock $pin] &&
           $clock_name in [lmap other [get_property $pin clocks] { get_name $other }] } {
        lappend sinks $pin
        incr found
      }
    }
    if { $found != 1 } {
      stop "macro [plain [$inst getName]] has $found clock pins on $clock_name"
    }
  }
  if { $flops == 0 } {
    stop "no register clock pins on $clock_name"
  }

  set edge [lindex [$clock waveform] 0]
  set arrivals {}
  foreach pin $sinks {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if { $path eq "NULL" || $path eq "" } {
      stop "no arrival at [plain [get_full_name $pin]]"
    }
    dict set arrivals [plain [get_full_name $pin]] [expr { ([$path arrival] - $edge) * 1e12 }]
  }

  # whole tree
  set ranked [lsort -real -stride 2 -index 1 $arrivals]
  lassign [lrange $ranked 0 1] early_pin early
  lassign [lrange $ranked end-1 end] late_pin late
  set skew [expr { $late - $early }]
  puts "FIGURE clock_register_sinks_$corner $flops"
  puts "FIGURE clock_macro_sinks_$corner $macros"
  puts [format "FIGURE clock_insertion_min_ps_%s %.1f" $corner $early]
  puts [format "FIGURE clock_insertion_max_ps_%s %.1f" $corner $late]
  puts [format "FIGURE clock_skew_ps_%s %.1f" $corner $skew]
  puts "NOTE earliest $early_pin, latest $late_pin"

  # bank macros against scheduler flops
  set patterns(bank) { u_bank*u_ctx_ram* u_bank*u_sts_ram* }
  set patterns(sched) { u_sched.* u_sched/* }
  set groups { bank {} sched {} }
  dict for { pin time } $arrivals {
    regsub {/[^/]*$} $pin "" inst
    foreach group { bank sched } {
      foreach pattern $patterns($group) {
        if { [string match $pattern $inst] } {
          dict lappend groups $group $time
          break
        }
      }
    }
  }
  foreach group { bank sched } {
    if { [llength [dict get $groups $group]] == 0 } {
      stop "no clock pins of $group instances ([join $patterns($group) {, }])"
    }
    set times [lsort -real [dict get $groups $group]]
    set low($group) [lindex $times 0]
    set high($group) [lindex $times end]
    puts "FIGURE clock_${group}_sinks_$corner [llength $times]"
    puts [format "FIGURE clock_%s_arrival_min_ps_%s %.1f" $group $corner $low($group)]
    puts [format "FIGURE clock_%s_arrival_max_ps_%s %.1f" $group $corner $high($group)]
  }
  set bank_sched [expr { max($high(bank) - $low(sched), $high(sched) - $low(bank)) }]
  puts [format "FIGURE bank_sched_skew_ps_%s %.1f" $corner $bank_sched]

  set judged [list clock_insertion_max_ps $late 350.0 clock_skew_ps $skew 80.0 bank_sched_skew_ps $bank_sched 30.0]

  # clock nets without parasitics
  # a SPEF of another layout only warns about the nets it misses, so every
  # clock driver must be annotated
  if { !$estimate } {
    set bare 0
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    foreach line [split $report "\n"] {
      if { [regexp {^ (\S+)$} $line -> name] && [sta::is_clock [sta::find_pin $name]] } {
        incr bare
      }
    }
    puts "FIGURE clock_drivers_without_parasitics_$corner $bare"
    lappend judged clock_drivers_without_parasitics $bare 0
  }

  set failed 0
  foreach { name value limit } $judged {
    set pass [expr { $value <= $limit }]
    puts [format "%s %s_%s %.1f (limit %.0f)" [expr { $pass ? "PASS" : "FAIL" }] $name $corner $value $limit]
    incr failed [expr { !$pass }]
  }
  return $failed
}

if { [catch { run_checks } failed] } {
  stop $failed
}
puts "check_clock $::env(CHECK_CORNER) [file tail $::env(CHECK_DEF)]: [expr { $failed == 0 ? "PASS" : "FAIL" }]"
exit [expr { $failed == 0 ? 0 : 1 }]
