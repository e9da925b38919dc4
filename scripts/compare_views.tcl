proc stop { message } {
  puts "FAIL compare_views: $message"
  exit 1
}

proc require { names } {
  foreach name $names {
    if { ![info exists ::env($name)] || $::env($name) eq "" } {
      stop "$name is not set"
    }
  }
}

proc read_text { path } {
  if { ![file readable $path] } {
    stop "cannot read $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc plain { name } {
  return [string map { \\ "" } $name]
}

# interfaces timed at the copies' ports
set interfaces {
  completions {cpl_*}
  sq_head {sqh_*}
  credits {crd_*}
  descriptors {dsc_*}
  ahb {ahb_*}
  tick {tick_1us}
  core_reset {core_rst_n}
  scan {scan_*}
}

proc interface_of { name } {
  regsub {\[\d+\]$} $name "" name
  foreach { interface patterns } $::interfaces {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        return $interface
      }
    }
  }
  return ""
}

# ports of the block, from the header of its netlist
proc block_ports { path } {
  set ports {}
  set inside 0
  foreach line [split [read_text $path] \n] {
    if { [regexp {^module imola_cqs\M} $line] } {
      set inside 1
    } elseif { $inside && [regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name] } {
      dict set ports $name [list $direction [string trim $range]]
    } elseif { $inside && [regexp {^\s*(wire|endmodule)\M} $line] } {
      break
    }
  }
  if { [dict size $ports] == 0 } {
    stop "no ports of imola_cqs in $path"
  }
  return $ports
}

proc write_top { ports path } {
  set names {}
  set declarations {}
  set instances {}
  foreach copy { 0 1 } {
    set connections {}
    dict for { name entry } $ports {
      lassign $entry direction range
      lappend names cqs${copy}_$name
      lappend declarations "  $direction $range cqs${copy}_$name;"
      lappend connections "    .$name\(cqs${copy}_$name\)"
    }
    lappend instances "  imola_cqs u_cqs$copy (\n[join $connections ",\n"]\n  );"
  }
  set channel [open $path w]
  puts $channel "module nic_pair ([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel [join $instances \n]
  puts $channel "endmodule"
  close $channel
}

# The top's constraints, the same text for the model and for the flat block.
# Each budget of the block's SDC counts from the register nearest the mean
# arrival, which the timer takes at its late arrival on max paths and at its
# early arrival on min paths, inputs and outputs alike. At the top a budget
# counts from the chip's clock at the copy's pin with that arrival added. The
# SRAMs' derates are the block's own and go apart.
proc top_constraints { sdc corner } {
  set text [string map { "\\\n" " " } [read_text $sdc]]
  set references ""
  set lines {}
  set block {}
  set number 0
  foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    regexp {^(\S+)} $line -> word
    if { [regexp {^set imola_cqs_reference_arrival \{(.*)\}$} $line -> references] } {
      continue
    } elseif { [regexp {^set imola_cqs_clock_arrival } $line] || $word eq "current_design" } {
      continue
    } elseif { $word eq "set_timing_derate" && [string match {*get_lib_cells*} $line] } {
      lappend block $line
    } elseif { $word in {create_clock set_input_delay set_output_delay set_load set_driving_cell set_case_analysis} } {
      lappend lines $number $line
    } elseif { $word in {set_clock_uncertainty set_propagated_clock set_max_delay set_min_delay set_false_path set_timing_derate} } {
      if { [regexp {get_(ports|pins|cells|nets)} $line] } {
        stop "$sdc, statement $number: $word names objects inside the block"
      }
      lappend lines $number $line
    } else {
      stop "$sdc, statement $number: unparsed line '[string range $line 0 60]'"
    }
  }
  if { $references eq "" } {
    stop "$sdc gives no reference arrivals"
  }

  set top {}
  foreach { number line } $lines {
    regexp {^(\S+)} $line -> word
    switch $word {
      create_clock {
        if { ![regexp {^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]$} $line -> clock period port] } {
          stop "$sdc, statement $number: unparsed clock"
        }
        lappend top "create_clock -name $clock -period $period \[get_ports {cqs0_$port cqs1_$port}\]"
      }
      set_input_delay -
      set_output_delay {
        if { ![regexp {^(\S+) (\S+) -clock \[get_clocks \{(\S+)\}\]( -min| -max)? -add_delay -reference_pin \[get_pins \{[^\}]+\}\] \[get_ports \{(\S+)\}\]$} \
            $line -> command delay clock side port] } {
          stop "$sdc, statement $number: unparsed port delay"
        }
        if { ![dict exists $references $clock $corner] } {
          stop "$sdc gives no $clock reference arrival at $corner"
        }
        lassign [dict get $references $clock $corner] early late
        set side [string trim $side]
        if { $side eq "" } {
          foreach both { -max -min } {
            lappend top [port_delay $command $delay $clock $both $port $early $late]
          }
        } else {
          lappend top [port_delay $command $delay $clock $side $port $early $late]
        }
      }
      set_load -
      set_driving_cell -
      set_case_analysis {
        if { ![regexp {^(.*) \[get_ports \{(\S+)\}\]$} $line -> head port] } {
          stop "$sdc, statement $number: unparsed port setting"
        }
        lappend top "$head \[get_ports {cqs0_$port cqs1_$port}\]"
      }
      default {
        lappend top $line
      }
    }
  }
  return [list [join $top \n] $block]
}

proc port_delay { command delay clock side port early late } {
  set arrival [expr { $side eq "-max" ? $late : $early }]
  if { $command eq "set_input_delay" } {
    set delay [expr { $delay + $arrival }]
  } else {
    set delay [expr { $delay - $arrival }]
  }
  return [format "%s %.1f -clock %s %s -add_delay \[get_ports {cqs0_%s cqs1_%s}\]" \
    $command $delay $clock $side $port $port]
}

# Read flat under a top, a copy's port nets keep the top's names, and the
# timer looks for their parasitics there, not under the copy's path. Those
# nets are therefore written again under the top's names, with the copy's
# pins and their coupling taken to ground as the timer takes it by default.
proc write_port_spef { spef path } {
  set input [open $spef]
  set header {}
  set names {}
  set nets {}
  set state header
  set net ""
  while { [gets $input line] >= 0 } {
    if { $state eq "header" } {
      if { [regexp {^\*NAME_MAP} $line] } {
        set state names
      } elseif { [regexp {^\*DESIGN } $line] } {
        lappend header {*DESIGN "nic_pair"}
      } else {
        lappend header $line
      }
      continue
    }
    if { [regexp {^\*D_NET (\S+) } $line -> net] } {
      set state nets
      set lines [list $line]
      set port ""
      set pins {}
      continue
    }
    if { $state eq "names" } {
      if { [regexp {^(\*\d+) (\S+)$} $line -> id name] } {
        dict set names $id $name
      }
      continue
    }
    if { $net eq "" } {
      continue
    }
    lappend lines $line
    if { [regexp {^\*P (\S+) } $line -> port] } {
    } elseif { [regexp {^\*I (\S+) } $line -> pin] } {
      lappend pins $pin
    } elseif { $line eq "*END" } {
      if { $port ne "" } {
        dict set nets $net [list $port $pins $lines]
      }
      set net ""
    }
  }
  close $input
  if { [dict size $nets] == 0 } {
    stop "no port nets in $spef"
  }

  set output [open $path w]
  puts $output [join $header \n]
  foreach copy { 0 1 } {
    dict for { net entry } $nets {
      lassign $entry port pins lines
      set section ""
      foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        if { [regexp {^\*D_NET } $line] } {
          puts $output "*D_NET cqs${copy}_$port [lindex $words 2]"
        } elseif { [regexp {^\*(CONN|CAP|RES|END)$} $line -> section] } {
          puts $output $line
        } elseif { [lindex $words 0] eq "*P" } {
          puts $output [join [lreplace $words 1 1 cqs${copy}_$port]]
        } elseif { [lindex $words 0] eq "*I" } {
          puts $output [join [lreplace $words 1 1 [spef_node [lindex $words 1] $net $port $copy $names]]]
        } elseif { $section eq "CAP" && [llength $words] == 4 } {
          lassign $words number first second cap
          set own [expr { [string first "$net:" $first] == 0 || $first eq $port || $first in $pins ? $first : $second }]
          puts $output "$number [spef_node $own $net $port $copy $names] $cap"
        } elseif { $section eq "CAP" } {
          lassign $words number node cap
          puts $output "$number [spef_node $node $net $port $copy $names] $cap"
        } elseif { $section eq "RES" } {
          lassign $words number first second resistance
          puts $output "$number [spef_node $first $net $port $copy $names] [spef_node $second $net $port $copy $names] $resistance"
        }
      }
      puts $output ""
    }
  }
  close $output
  return [dict size $nets]
}

proc spef_node { node net port copy names } {
  if { $node eq $port } {
    return cqs${copy}_$port
  }
  if { ![regexp {^(\*\d+):(\S+)$} $node -> id tail] } {
    stop "SPEF node $node of $port is not understood"
  }
  if { $id eq $net } {
    return cqs${copy}_$port:$tail
  }
  if { ![dict exists $names $id] } {
    stop "SPEF node $node of $port has no name"
  }
  return "u_cqs$copy/[dict get $names $id]:$tail"
}

# Exceptions are read from the list tables of the documents whose header
# names a bound. Each row names its grade, or both, and a row of the other
# grade is passed over.
proc read_exceptions { paths grade grades } {
  set found {}
  foreach path $paths {
    set rows {}
    set row {}
    foreach line [split [read_text $path] \n] {
      if { [regexp {^\s*\* - (.*)$} $line -> cell] } {
        if { [llength $row] } { lappend rows $row }
        set row [list [string trim $cell]]
      } elseif { [llength $row] && [regexp {^\s+- (.*)$} $line -> cell] } {
        lappend row [string trim $cell]
      } elseif { [llength $row] && [regexp {^\s{5,}(\S.*)$} $line -> more] } {
        lset row end "[lindex $row end] $more"
      } else {
        if { [llength $row] } { lappend rows $row }
        set row {}
        if { [regexp {list-table} $line] } { lappend rows {} }
      }
    }
    if { [llength $row] } { lappend rows $row }
    set header {}
    set names { grade mode corner interface direction check {bound (ps)} }
    foreach row $rows {
      if { [llength $row] == 0 } {
        set header {}
        continue
      }
      if { [llength $header] == 0 } {
        set header $row
        if { "bound (ps)" in $header } {
          foreach name $names {
            if { $name ni $header } {
              stop "$path: exceptions table without a $name column"
            }
          }
        }
        continue
      }
      if { "bound (ps)" ni $header } {
        continue
      }
      set values [lmap name $names { lindex $row [lsearch -exact $header $name] }]
      lassign $values row_grade mode corner interface direction check bound
      if { ![string is double -strict $bound] || $check ni {setup hold} || $direction ni {in out}
           || ($row_grade ne "both" && $row_grade ni $grades) } {
        stop "$path: exception '[join $values {, }]' is not understood"
      }
      if { $row_grade ne "both" && $row_grade ne $grade } {
        continue
      }
      set key [list $mode $corner $interface $direction [expr { $check eq "setup" ? "max" : "min" }]]
      if { [dict exists $found $key] } {
        stop "$path: exception '[join $values {, }]' is listed twice for $grade"
      }
      dict set found $key $bound
    }
  }
  return $found
}

proc read_slacks { path } {
  set slacks {}
  foreach line [split [read_text $path] \n] {
    set fields [split $line \t]
    if { [lindex $fields 0] ne "slack" } {
      continue
    }
    lassign $fields - copy interface direction side slack start end
    dict set slacks [list $copy $interface $direction $side] [list $slack $start $end]
  }
  if { [dict size $slacks] == 0 } {
    stop "no slack rows in $path"
  }
  return $slacks
}

proc verdict { } {
  require { VIEWS_RUNS VIEWS_DIR VIEWS_EXCEPTIONS VIEWS_LIMIT VIEWS_GRADE VIEWS_GRADES }
  if { $::env(VIEWS_GRADE) ni $::env(VIEWS_GRADES) } {
    stop "VIEWS_GRADE $::env(VIEWS_GRADE) is none of $::env(VIEWS_GRADES)"
  }
  set exceptions [read_exceptions $::env(VIEWS_EXCEPTIONS) $::env(VIEWS_GRADE) $::env(VIEWS_GRADES)]
  set limit $::env(VIEWS_LIMIT)
  set failed 0
  set used {}
  set worst {}
  foreach run $::env(VIEWS_RUNS) {
    lassign [split $run _] mode corner
    set stem $::env(VIEWS_DIR)/$run
    if { [read_text $stem.model.sdc] ne [read_text $stem.flat.sdc] } {
      puts "FAIL views_same_constraints_$run the model and the flat block were timed under different top constraints"
      incr failed
    }
    set model [read_slacks $stem.model.tsv]
    set flat [read_slacks $stem.flat.tsv]
    foreach key [lsort -unique [concat [dict keys $model] [dict keys $flat]]] {
      lassign $key copy interface direction side
      set name views_flat_${mode}_${interface}_${direction}_${side}_$corner
      if { ![dict exists $model $key] || ![dict exists $flat $key] } {
        puts "FAIL $name copy $copy is timed on one side only"
        incr failed
        continue
      }
      set difference [expr { [lindex [dict get $model $key] 0] - [lindex [dict get $flat $key] 0] }]
      set group [list $mode $corner $interface $direction $side]
      if { ![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0]) } {
        dict set worst $group [list $difference $copy [lindex [dict get $model $key] 0] [lindex [dict get $flat $key] 0]]
      }
    }
  }
  if { [dict size $worst] == 0 } {
    stop "nothing compared"
  }
  dict for { group entry } $worst {
    lassign $group mode corner interface direction side
    lassign $entry difference copy model_slack flat_slack
    set name views_flat_${mode}_${interface}_${direction}_${side}_$corner
    set bound $limit
    set listed [dict exists $exceptions $group]
    if { $listed } {
      set bound [dict get $exceptions $group]
      lappend used $group
    }
    set pass [expr { abs($difference) <= $bound }]
    puts [format "%s %s model %.1f flat %.1f difference %+.1f within %.1f%s" [expr { $pass ? "PASS" : "FAIL" }] \
      $name $model_slack $flat_slack $difference $bound [expr { $listed ? " (listed exception)" : "" }]]
    if { !$pass } {
      incr failed
    }
  }
  dict for { group bound } $exceptions {
    if { "[lindex $group 0]_[lindex $group 1]" in $::env(VIEWS_RUNS) && $group ni $used } {
      puts "FAIL views_exception_[join $group _] is listed but was not compared"
      incr failed
    }
  }
  puts "compare_views [llength $::env(VIEWS_RUNS)] runs: [expr { $failed == 0 ? "PASS" : "FAIL" }]"
  exit [expr { $failed == 0 ? 0 : 1 }]
}

proc run { } {
  require { VIEWS_KIND VIEWS_CORNER VIEWS_MODE VIEWS_SDC VIEWS_NETLIST VIEWS_LIBS VIEWS_DIR }
  set kind $::env(VIEWS_KIND)
  set corner $::env(VIEWS_CORNER)
  set mode $::env(VIEWS_MODE)
  if { $kind eq "model" } {
    require { VIEWS_LIB }
  } elseif { $kind eq "flat" } {
    require { VIEWS_SPEF }
  } else {
    stop "VIEWS_KIND is $kind, not model or flat"
  }
  file mkdir $::env(VIEWS_DIR)
  set stem $::env(VIEWS_DIR)/${mode}_${corner}

  # top netlist and constraints
  set ports [block_ports $::env(VIEWS_NETLIST)]
  write_top $ports $stem.top.v
  lassign [top_constraints $::env(VIEWS_SDC) $corner] top block
  set channel [open $stem.$kind.sdc w]
  puts $channel $top
  close $channel

  # one corner only
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  if { $kind eq "model" } {
    read_liberty $::env(VIEWS_LIB)
  } else {
    read_verilog $::env(VIEWS_NETLIST)
  }
  read_verilog $stem.top.v
  link_design nic_pair
  if { $kind eq "flat" } {
    foreach copy { 0 1 } {
      read_spef -path u_cqs$copy $::env(VIEWS_SPEF)
    }
    set count [write_port_spef $::env(VIEWS_SPEF) $stem.ports.spef]
    read_spef $stem.ports.spef
    puts "NOTE $count port nets of each copy annotated at the top"
  }
  read_sdc $stem.$kind.sdc
  if { $kind eq "flat" } {
    foreach line $block {
      eval $line
    }
  }

  # This timer passes no rising edge through a clock gate whose test enable
  # is held at 1, and would leave every gated register untimed in shift. The
  # flat block therefore gets the constant on the scan flops' enables alone,
  # which is what the model writer's timer sees, and scan_en is timed nowhere,
  # as in the model.
  if { $kind eq "flat" && $mode eq "shift" } {
    set enables {}
    set gates 0
    foreach pin [get_pins -hierarchical */SE] {
      if { [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } {
        incr gates
      } else {
        lappend enables $pin
      }
    }
    set scan_enables [get_ports {cqs0_scan_en cqs1_scan_en}]
    unset_case_analysis $scan_enables
    set_case_analysis 1 $enables
    set_false_path -from $scan_enables
    puts "NOTE shift: scan_en held at [llength $enables] scan flop enables, $gates clock gates left free"
  }
  puts "NOTE $kind $mode $corner: [llength [get_cells -hierarchical *]] cells"

  # worst path of each copy, interface, direction and check
  close [open $stem.$kind.paths w]
  set table [open $stem.$kind.tsv w]
  set found 0
  foreach copy { 0 1 } {
    foreach { interface patterns } $::interfaces {
      set inputs {}
      set outputs {}
      dict for { name entry } $ports {
        if { [interface_of $name] ne $interface } {
          continue
        }
        set port [get_ports [expr { [lindex $entry 1] eq "" ? "cqs${copy}_$name" : "cqs${copy}_$name\[*\]" }]]
        if { [lindex $entry 0] eq "input" } {
          lappend inputs {*}$port
        } else {
          lappend outputs {*}$port
        }
      }
      foreach direction { in out } {
        set group [expr { $direction eq "in" ? $inputs : $outputs }]
        if { [llength $group] == 0 } {
          continue
        }
        foreach side { max min } {
          if { $direction eq "in" } {
            set paths [find_timing_paths -from $group -path_delay $side -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
          } else {
            set paths [find_timing_paths -to $group -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
          }
          set worst ""
          foreach path $paths {
            # a path from an input to an output counts at the output
            if { $direction eq "in" && [[$path pin] is_top_level_port] } {
              continue
            }
            set worst $path
            break
          }
          if { $worst eq "" } {
            continue
          }
          set start [plain [get_full_name [get_property $worst startpoint]]]
          set end [plain [get_full_name [$worst pin]]]
          set slack [expr { [$worst slack] * 1e12 }]
          puts $table [join [list slack $copy $interface $direction $side [format %.1f $slack] $start $end] \t]
          incr found
          set report [open $stem.$kind.paths a]
          puts $report "# $copy $interface $direction $side"
          close $report
          report_checks -from [get_property $worst startpoint] -to [$worst pin] -path_delay $side -format full_clock_expanded \
            -fields {slew cap input_pin} -digits 1 >> $stem.$kind.paths
        }
      }
    }
  }
  close $table
  if { $found == 0 } {
    stop "no timed path at the copies' ports"
  }
  puts "NOTE $found worst paths in [file tail $stem.$kind.tsv]"
}

if { [info exists ::env(VIEWS_KIND)] && $::env(VIEWS_KIND) eq "verdict" } {
  if { [catch { verdict } message] } {
    stop $message
  }
}
if { [catch { run } message] } {
  puts $::errorInfo
  stop $message
}
puts "compare_views $::env(VIEWS_KIND) $::env(VIEWS_MODE) $::env(VIEWS_CORNER): PASS"
exit 0
