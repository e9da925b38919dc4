proc stop { message } {
  puts "FAIL check_views: $message"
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

proc verdict { pass name text } {
  puts "[expr { $pass ? "PASS" : "FAIL" }] $name $text"
  if { !$pass } {
    incr ::failed
  }
}

proc plain { name } {
  return [string map { \\ "" } $name]
}

# a mirrored copy turns west and east
set mirrored { west east east west north north south south }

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

# Pin sides are read from the list tables of the documents that have a side
# column. A row whose side is "all" may name its edge in the ports cell, as
# the scan ports do.
proc read_sides { paths } {
  set sides {}
  foreach path $paths {
    set rows {}
    set row {}
    foreach line [split [read_text $path] \n] {
      if { [regexp {^\s*\* - (.*)$} $line -> cell] } {
        if { [llength $row] } { lappend rows $row }
        set row [list $cell]
      } elseif { [llength $row] && [regexp {^\s+- (.*)$} $line -> cell] } {
        lappend row $cell
      } elseif { [llength $row] && [regexp {^\s{5,}(\S.*)$} $line -> more] } {
        lset row end "[lindex $row end] $more"
      } else {
        if { [llength $row] } { lappend rows $row }
        set row {}
        if { [regexp {^\S} $line] || [regexp {list-table} $line] } {
          lappend rows {}
        }
      }
    }
    if { [llength $row] } { lappend rows $row }

    set header {}
    foreach row $rows {
      if { [llength $row] == 0 } {
        set header {}
        continue
      }
      if { [llength $header] == 0 } {
        set header $row
        continue
      }
      set side_column [lsearch -exact $header side]
      set port_column [lsearch -regexp $header {^ports?$}]
      if { $side_column < 0 || $port_column < 0 } {
        continue
      }
      set side [lindex $row $side_column]
      set ports [lindex $row $port_column]
      if { $side eq "all" } {
        if { ![regexp {on the (west|east|north|south) edge} $ports -> side] } {
          continue
        }
      } elseif { ![regexp {^(west|east|north|south)(,.*)?$} $side -> side] } {
        stop "$path: side '$side' of '[string range $ports 0 40]' is not an edge"
      }
      set names [regexp -all -inline {``([a-z][a-z0-9_*]*)(?:\[\d+:\d+\])?``} $ports]
      if { [llength $names] == 0 } {
        stop "$path: no port in '[string range $ports 0 40]'"
      }
      foreach { - name } $names {
        lappend sides $name $side
      }
    }
  }
  if { [llength $sides] == 0 } {
    stop "no pin sides in $paths"
  }
  return $sides
}

proc expected_side { name } {
  regsub {\[\d+\]$} $name "" base
  set found {}
  foreach { pattern side } $::sides {
    if { [string match $pattern $base] && $side ni $found } {
      lappend found $side
    }
  }
  return $found
}

proc interface_of { name } {
  regsub {^cqs[01]_} $name "" name
  foreach { interface patterns } $::interfaces {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        return $interface
      }
    }
  }
  return ""
}

# the edges of a box that a pin's shapes touch, by side
proc touched { box outline } {
  lassign $box x0 y0 x1 y1
  lassign $outline left bottom right top
  set found {}
  if { $x0 <= $left } { lappend found west }
  if { $x1 >= $right } { lappend found east }
  if { $y0 <= $bottom } { lappend found south }
  if { $y1 >= $top } { lappend found north }
  return $found
}

proc run_checks { } {
  require { VIEWS_TECH_LEF VIEWS_LEF VIEWS_LIB VIEWS_DRIVER_LIB VIEWS_SDC VIEWS_CORNER VIEWS_DIE VIEWS_SIGNOFF VIEWS_DIR VIEWS_DOCS }
  set corner $::env(VIEWS_CORNER)
  foreach path [list $::env(VIEWS_TECH_LEF) $::env(VIEWS_LEF) $::env(VIEWS_LIB) $::env(VIEWS_DRIVER_LIB) \
      $::env(VIEWS_SDC) $::env(VIEWS_SIGNOFF)/sta.tsv] {
    if { ![file readable $path] } {
      stop "cannot read $path"
    }
  }
  file mkdir $::env(VIEWS_DIR)
  set ::sides [read_sides $::env(VIEWS_DOCS)]
  puts "NOTE sides from the documents: $::sides"

  # technology and abstract
  read_lef $::env(VIEWS_TECH_LEF)
  set tech [[ord::get_db] getTech]
  set m7 [$tech findLayer M7]
  if { $m7 eq "NULL" } {
    stop "no M7 in $::env(VIEWS_TECH_LEF)"
  }
  if { [catch { read_lef $::env(VIEWS_LEF) } message] } {
    stop "cannot read $::env(VIEWS_LEF) ($message)"
  }
  set master ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if { [$candidate isBlock] && [$candidate getName] eq "imola_cqs" } {
        set master $candidate
      }
    }
  }
  if { $master eq "" } {
    stop "no block imola_cqs in $::env(VIEWS_LEF)"
  }
  set dbu [expr { double([$tech getDbUnitsPerMicron]) }]

  # The reader drops a shape on a layer it does not know, so the layers are
  # also taken from the text of the abstract.
  set names {}
  foreach line [split [read_text $::env(VIEWS_LEF)] \n] {
    if { [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] } {
      dict incr names $layer
    }
  }
  if { [dict size $names] == 0 } {
    stop "no LAYER statement in $::env(VIEWS_LEF)"
  }
  set above {}
  dict for { layer count } $names {
    set found [$tech findLayer $layer]
    if { $found eq "NULL" || [$found getNumber] > [$m7 getNumber] } {
      lappend above $layer
    }
  }
  set shapes 0
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr shapes
        if { [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getNumber] > [$m7 getNumber] } {
          lappend above "[$mterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    incr shapes
    if { [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getNumber] > [$m7 getNumber] } {
      lappend above "obstruction on [[$box getTechLayer] getName]"
    }
  }
  puts "FIGURE views_abstract_shapes $shapes"
  verdict [expr { [llength $above] == 0 }] views_layers_to_m7 \
    "[llength $above] above M7 or unknown to the cut stack [lrange [lsort -unique $above] 0 4]"

  # size
  lassign $::env(VIEWS_DIE) die_width die_height
  set width [expr { [$master getWidth] / $dbu }]
  set height [expr { [$master getHeight] / $dbu }]
  puts [format "FIGURE views_abstract_um %.3f %.3f" $width $height]
  verdict [expr { abs($width - $die_width) < 0.0005 && abs($height - $die_height) < 0.0005 }] views_size \
    [format "%.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]

  # pin sides in the abstract
  set outline [list 0 0 [$master getWidth] [$master getHeight]]
  set wrong {}
  set signals {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$mterm getName]
    lappend signals $name [$mterm getIoType]
    set expected [expected_side $name]
    if { [llength $expected] != 1 } {
      lappend wrong "$name ([llength $expected] sides given)"
      continue
    }
    set edges {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend edges {*}[touched [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $outline]
      }
    }
    set edges [lsort -unique $edges]
    if { $edges ne $expected } {
      lappend wrong "$name on {$edges}, wanted $expected"
    }
  }
  puts "FIGURE views_signal_pins [expr { [llength $signals] / 2 }]"
  verdict [expr { [llength $wrong] == 0 }] views_pin_sides "[llength $wrong] pins off their side [lrange $wrong 0 4]"

  # two copies in a top netlist
  set buses {}
  foreach { name direction } $signals {
    if { [regexp {^(\w+)\[(\d+)\]$} $name -> base bit] } {
      dict lappend buses $base $bit
      dict set directions $base $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set top nic_pair
  set ports {}
  set declarations {}
  set instances {}
  foreach copy { 0 1 } {
    set connections {}
    dict for { base bits } $buses {
      set range ""
      if { [llength $bits] > 0 } {
        set bits [lsort -integer $bits]
        if { [lindex $bits 0] != 0 || [lindex $bits end] != [llength $bits] - 1 } {
          stop "bus $base has bits [lindex $bits 0] to [lindex $bits end] with gaps"
        }
        set range "\[[lindex $bits end]:0\] "
      }
      set direction [string tolower [dict get $directions $base]]
      if { $direction ni {input output} } {
        stop "$base is $direction"
      }
      lappend ports cqs${copy}_$base
      lappend declarations "  $direction ${range}cqs${copy}_$base;"
      lappend connections "    .${base}(cqs${copy}_$base)"
    }
    lappend instances "  imola_cqs u_cqs$copy (\n[join $connections ",\n"]\n  );"
  }
  set netlist $::env(VIEWS_DIR)/$top.v
  set channel [open $netlist w]
  puts $channel "module $top ([join $ports {, }]);"
  puts $channel [join $declarations \n]
  puts $channel [join $instances \n]
  puts $channel "endmodule"
  close $channel

  read_liberty $::env(VIEWS_LIB)
  read_liberty $::env(VIEWS_DRIVER_LIB)
  read_verilog $netlist
  link_design $top
  set block [ord::get_db_block]

  # Copy 1 is mirrored east of copy 0, with a 40 um channel between the two
  # descriptor edges.
  set gap [expr { round(40.0 * $dbu) }]
  set copy_width [$master getWidth]
  set copy_height [$master getHeight]
  $block setDieArea [odb::new_Rect 0 0 [expr { 2 * $copy_width + $gap }] $copy_height]
  set placement [list u_cqs0 R0 0 u_cqs1 MY [expr { $copy_width + $gap }]]
  foreach { name orient x } $placement {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      stop "no instance $name in $top"
    }
    $inst setOrient $orient
    $inst setLocation $x 0
    $inst setPlacementStatus FIRM
  }

  # pin sides of the placed copies
  set wrong {}
  set checked 0
  foreach { name orient x } $placement {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      set pin [$mterm getName]
      set expected [expected_side $pin]
      if { [llength $expected] != 1 } {
        lappend wrong "$name/$pin ([llength $expected] sides given)"
        continue
      }
      if { $orient eq "MY" } {
        set expected [dict get $::mirrored $expected]
      }
      set pin_box [$iterm getBBox]
      set edges [touched [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]] $outline]
      incr checked
      if { $edges ne $expected } {
        lappend wrong "$name/$pin on {$edges}, wanted $expected"
      }
    }
  }
  puts "FIGURE views_placed_pins $checked"
  verdict [expr { [llength $wrong] == 0 && $checked > 0 }] views_placed_sides \
    "[llength $wrong] pins of the copies off their side [lrange $wrong 0 4]"

  # budgets at the copies' ports
  # The model's checks count from its clock pin, and the timer adds the tree
  # inside only to a propagated clock. Each port delay therefore refers to its
  # own copy's clock pin, with the reference register's arrival (late on max
  # paths, early on min paths, as sign-off takes it) added to inputs and taken
  # off outputs.
  set text [string map { "\\\n" " " } [read_text $::env(VIEWS_SDC)]]
  set arrivals ""
  set commands {}
  set skipped 0
  set number 0
  foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    regexp {^(\S+)} $line -> word
    if { [regexp {^set imola_cqs_reference_arrival \{(.*)\}$} $line -> arrivals] } {
      continue
    } elseif { [regexp {^set imola_cqs_clock_arrival } $line] } {
      continue
    } elseif { $word eq "current_design" } {
      incr skipped
    } elseif { $word eq "set_timing_derate" && [string match {*get_lib_cells*} $line] } {
      # the SRAMs' derates are inside the model
      incr skipped
    } elseif { $word in {create_clock set_input_delay set_output_delay set_load set_driving_cell
               set_case_analysis set_clock_uncertainty set_propagated_clock set_max_delay set_min_delay set_false_path set_timing_derate} } {
      lappend commands $number $line
    } else {
      stop "$::env(VIEWS_SDC), statement $number: unparsed line '[string range $line 0 60]'"
    }
  }
  if { ![dict exists $arrivals core_clk $corner] } {
    stop "$::env(VIEWS_SDC) gives no core_clk arrival at $corner"
  }

  foreach { number line } $commands {
    regexp {^(\S+)} $line -> word
    switch $word {
      create_clock {
        if { ![regexp {^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]$} $line -> clock period port] } {
          stop "$::env(VIEWS_SDC), statement $number: unparsed clock"
        }
        create_clock -name $clock -period $period [get_ports [list cqs0_$port cqs1_$port]]
        set clock_pin($clock) $port
      }
      set_input_delay -
      set_output_delay {
        if { ![regexp {^(\S+) (\S+) -clock \[get_clocks \{(\S+)\}\]( -min| -max)? -add_delay -reference_pin \[get_pins \{[^\}]+\}\] \[get_ports \{(\S+)\}\]$} \
            $line -> command delay clock side port] } {
          stop "$::env(VIEWS_SDC), statement $number: unparsed port delay"
        }
        if { ![dict exists $arrivals $clock $corner] } {
          stop "$::env(VIEWS_SDC) gives no $clock arrival at $corner"
        }
        lassign [dict get $arrivals $clock $corner] early late
        set arrival [expr { [string trim $side] eq "-min" ? $early : $late }]
        set delay [expr { $command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival }]
        foreach copy { 0 1 } {
          $command $delay -clock $clock {*}[string trim $side] -add_delay \
            -reference_pin [get_pins u_cqs$copy/$clock_pin($clock)] [get_ports cqs${copy}_$port]
        }
      }
      set_load -
      set_driving_cell -
      set_case_analysis {
        if { ![regexp {^(.*) \[get_ports \{(\S+)\}\]$} $line -> head port] } {
          stop "$::env(VIEWS_SDC), statement $number: unparsed port setting"
        }
        eval $head [list [get_ports [list cqs0_$port cqs1_$port]]]
      }
      default {
        if { [regexp {get_(ports|pins|cells|nets)} $line] } {
          stop "$::env(VIEWS_SDC), statement $number: $word names objects inside the block"
        }
        eval $line
      }
    }
  }
  puts "NOTE [expr { [llength $commands] / 2 }] constraints applied to each copy, $skipped left to the model"
  puts "NOTE reference arrivals at $corner, early and late: core_clk [dict get $arrivals core_clk $corner] ps, ahb_hclk [dict get $arrivals ahb_hclk $corner] ps"

  # insertion delay that the model gives behind the port's driver
  with_output_to_variable report { report_clock_latency -include_internal_latency -clock [get_clocks core_clk] }
  if { ![regexp {rise -> rise.*?-+\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $report -> low high skew] } {
    stop "no core_clk latency in the clock report"
  }
  puts "FIGURE views_insertion_min_ps_$corner $low"
  puts "FIGURE views_insertion_max_ps_$corner $high"
  puts "FIGURE views_insertion_spread_ps_$corner $skew"

  # slack by interface, from the worst path of each endpoint as sign-off
  # lists them
  set model {}
  foreach side { max min } {
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000] {
      set pin [$end pin]
      set end_name [plain [get_full_name $pin]]
      if { [$pin is_top_level_port] } {
        set key [list [interface_of $end_name] out]
        regexp {^cqs([01])_} $end_name -> copy
      } elseif { [regexp {^u_cqs([01])/(\S+)$} $end_name -> copy port] } {
        set key [list [interface_of $port] in]
      } else {
        stop "endpoint $end_name is neither a port nor a pin of a copy"
      }
      if { [lindex $key 0] eq "" } {
        stop "endpoint $end_name belongs to no interface"
      }
      set slack [expr { [$end slack] * 1e12 }]
      set key [list $copy {*}$key $side]
      if { ![dict exists $model $key] || $slack < [dict get $model $key] } {
        dict set model $key $slack
      }
    }
  }
  if { [dict size $model] == 0 } {
    stop "no timed path at the copies' ports"
  }

  # sign-off's own figures: one row an endpoint, with its worst path's start
  set block_slack {}
  set rows 0
  set directions {}
  foreach { name direction } $signals {
    dict set directions $name $direction
  }
  foreach line [split [read_text $::env(VIEWS_SIGNOFF)/sta.tsv] \n] {
    set fields [split $line \t]
    if { [lindex $fields 0] ne "slack" } {
      continue
    }
    incr rows
    lassign $fields - side role at_port slack end start
    if { $at_port } {
      set key [list [interface_of $end] out $side]
    } elseif { [dict exists $directions $start] } {
      set key [list [interface_of $start] in $side]
    } else {
      continue
    }
    set slack [expr { $slack * 1000.0 }]
    if { ![dict exists $block_slack $key] || $slack < [dict get $block_slack $key] } {
      dict set block_slack $key $slack
    }
  }
  if { $rows == 0 } {
    stop "no slack rows in $::env(VIEWS_SIGNOFF)/sta.tsv"
  }

  set worst ""
  set apart 0
  foreach { interface patterns } $::interfaces {
    foreach direction { in out } {
      foreach side { max min } {
        set key [list $interface $direction $side]
        set found {}
        foreach copy { 0 1 } {
          if { [dict exists $model [list $copy {*}$key]] } {
            lappend found [dict get $model [list $copy {*}$key]]
          }
        }
        if { [llength $found] == 0 } {
          if { [dict exists $block_slack $key] } {
            verdict 0 views_slack_${interface}_${direction}_${side}_$corner "sign-off times it, the copies do not"
          }
          continue
        }
        set slack [tcl::mathfunc::min {*}$found]
        if { [llength $found] != 2 || abs([lindex $found 0] - [lindex $found 1]) > 0.05 } {
          incr apart
          puts "NOTE copies differ at $interface $direction $side: $found"
        }
        if { $worst eq "" || $slack < $worst } {
          set worst $slack
        }
        if { [dict exists $block_slack $key] } {
          set own [dict get $block_slack $key]
          set difference [expr { $slack - $own }]
          puts [format "FIGURE views_slack_%s_%s_%s_%s %.1f sign-off %.1f difference %+.1f" \
            $interface $direction $side $corner $slack $own $difference]
          if { abs($difference) > 5.0 } {
            puts [format "NOTE %s %s %s at %s: the model differs from sign-off by %+.1f ps" \
              $interface $direction $side $corner $difference]
          }
        } else {
          puts [format "FIGURE views_slack_%s_%s_%s_%s %.1f sign-off none" $interface $direction $side $corner $slack]
        }
      }
    }
  }
  verdict [expr { $apart == 0 }] views_copies_alike_$corner "$apart interfaces timed apart between the copies"
  verdict [expr { $worst >= 0.0 }] views_port_slack_$corner [format "worst %.1f ps at the copies' ports" $worst]
}

set failed 0
if { [catch { run_checks } message] } {
  stop $message
}
puts "check_views $::env(VIEWS_CORNER) [file tail $::env(VIEWS_LEF)]: [expr { $failed == 0 ? "PASS" : "FAIL" }]"
exit [expr { $failed == 0 ? 0 : 1 }]
