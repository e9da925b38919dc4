proc stop { message } {
  puts "FAIL hold_classes: $message"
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

# class of a timing endpoint: a macro input by kind and pin group, the scan
# input of a scan flop, an endpoint whose worst hold path starts at an input
# port, or the rest
proc endpoint_class { pin } {
  global macro_groups
  set cell [get_property [$pin instance] ref_name]
  set port [get_property $pin lib_pin_name]
  if { [string match fakeram* $cell] } {
    regsub {\[.*$} $port "" base
    if { ![dict exists $macro_groups $base] } {
      return ""
    }
    return "macro $cell [dict get $macro_groups $base]"
  }
  if { $port eq "SI" && [llength [get_pins -quiet -of_objects [$pin instance] -filter "lib_pin_name == SE"]] == 1 } {
    return "scan shift"
  }
  set worst [find_timing_paths -to $pin -path_delay min -scenes ff -group_path_count 1 -endpoint_path_count 1]
  if { [llength $worst] == 0 } {
    return ""
  }
  set start [get_property [lindex $worst 0] startpoint]
  if { [$start is_top_level_port] && [get_property $start direction] eq "input" } {
    return "port inputs"
  }
  return "other"
}

proc run { } {
  global macro_groups
  require { HOLD_DB HOLD_SDC HOLD_LIBS_SS HOLD_LIBS_FF HOLD_SPEF_SS HOLD_SPEF_FF HOLD_ACTIVITY HOLD_TABLE HOLD_RST }
  readable [concat $::env(HOLD_DB) $::env(HOLD_SDC) $::env(HOLD_LIBS_SS) $::env(HOLD_LIBS_FF) \
    $::env(HOLD_SPEF_SS) $::env(HOLD_SPEF_FF) $::env(HOLD_ACTIVITY)]
  set min_cover [expr { [info exists ::env(HOLD_MIN_COVER)] ? $::env(HOLD_MIN_COVER) : 0.99 }]
  set started [clock seconds]

  # fakeram pin groups
  set macro_groups {
    addr_in address
    wd_in "write data"
    w_mask_in "write mask"
    we_in "write enable"
    ce_in "chip enable"
  }

  # design at both corners
  define_corners ss ff
  suppress_message STA 1212
  foreach lib $::env(HOLD_LIBS_SS) {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(HOLD_LIBS_FF) {
    read_liberty -corner ff $lib
  }
  if { [catch { read_db $::env(HOLD_DB) } message] } {
    stop "cannot read $::env(HOLD_DB) ($message)"
  }
  read_sdc $::env(HOLD_SDC)
  foreach corner { ss ff } {
    set spef $::env(HOLD_SPEF_[string toupper $corner])
    if { [catch { read_spef -corner $corner $spef } message] } {
      stop "cannot read $spef ($message)"
    }
  }
  set block [ord::get_db_block]
  set design [$block getName]

  # hold cells
  set cells {}
  set unclassified {}
  foreach inst [$block getInsts] {
    if { ![string match hold* [$inst getName]] } {
      continue
    }
    set input ""
    set output ""
    set others 0
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} } {
        continue
      }
      if { [$iterm isInputSignal] } {
        if { $input ne "" } { incr others }
        set input $iterm
      } elseif { [$iterm isOutputSignal] } {
        if { $output ne "" } { incr others }
        set output $iterm
      }
    }
    if { $input eq "" || $output eq "" || $others > 0 || [$input getNet] eq "NULL" || [$output getNet] eq "NULL" } {
      lappend unclassified "[$inst getName] ([[$inst getMaster] getName]) is not a connected buffer"
      continue
    }
    dict set cells [$inst getName] [list $inst $input $output]
  }
  if { [dict size $cells] == 0 } {
    stop "no hold cells in $::env(HOLD_DB)"
  }

  # chains
  # a cell continues the chain of its driver only when it is the single load
  # of that net, so a branch starts chains of its own
  set next {}
  set follows {}
  dict for { name cell } $cells {
    set net [[lindex $cell 2] getNet]
    set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    if { [llength $loads] == 1 && [llength [$net getBTerms]] == 0 } {
      set load [[lindex $loads 0] getInst]
      if { [dict exists $cells [$load getName]] } {
        dict set next $name [$load getName]
        dict set follows [$load getName] $name
      }
    }
  }
  set chains {}
  dict for { name cell } $cells {
    if { [dict exists $follows $name] } {
      continue
    }
    set members [list $name]
    while { [dict exists $next [lindex $members end]] } {
      lappend members [dict get $next [lindex $members end]]
      if { [llength $members] > [dict size $cells] } {
        stop "hold cells loop at $name"
      }
    }
    lappend chains $members
  }
  set chained [tcl::mathop::+ {*}[lmap chain $chains { llength $chain }]]
  if { $chained != [dict size $cells] } {
    stop "[expr { [dict size $cells] - $chained }] hold cells are on no chain"
  }

  # parasitics
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  # an output that drives nothing, as a spare cell's, needs no parasitics
  set insts_by_name [dict create]
  foreach inst [$block getInsts] {
    dict set insts_by_name [plain [$inst getName]] $inst
  }
  set bare {}
  set unloaded 0
  foreach line [split $report "\n"] {
    if { [regexp {^ (\S+)$} $line -> pin] } {
      set pin [plain $pin]
      set parts [split $pin /]
      if { [llength $parts] == 2 && [dict exists $insts_by_name [lindex $parts 0]] } {
        set iterm [[dict get $insts_by_name [lindex $parts 0]] findITerm [lindex $parts 1]]
        if { $iterm ne "NULL" && ([$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] < 2) } {
          incr unloaded
          continue
        }
      }
      lappend bare $pin
    }
  }
  puts "NOTE parasitics: $unloaded outputs that drive nothing left out"
  set signal_nets 0
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      incr signal_nets
    }
  }
  set parasitic_cover [expr { 1.0 - double([llength $bare]) / $signal_nets }]
  set bare_hold [lmap pin $bare { expr { [dict exists $cells [lindex [split $pin /] 0]] ? $pin : [continue] } }]
  puts [format "NOTE parasitics: %d of %d nets without parasitics, %d of them driven by hold cells, first: %s" \
    [llength $bare] $signal_nets [llength $bare_hold] [lrange $bare 0 5]]
  if { $parasitic_cover < $min_cover || [llength $bare_hold] > 0 } {
    stop [format "parasitics cover %.2f %% of the nets (at least %.2f %% and every hold cell net needed)" \
      [expr { 100 * $parasitic_cover }] [expr { 100 * $min_cover }]]
  }

  # endpoints served
  # a chain is counted in the class of its endpoint of least hold slack at
  # FF, which is the one that it was inserted for; its other endpoints are
  # only counted as mixed when their class differs
  set classes {}
  set listing {}
  set mixed {}
  set known {}
  foreach chain $chains {
    set last [dict get $cells [lindex $chain end]]
    set output [get_pins [lindex $chain end]/[[[lindex $last 2] getMTerm] getName]]
    set paths [find_timing_paths -through $output -path_delay min -scenes ff -group_path_count 1000000 \
      -endpoint_path_count 1 -sort_by_slack]
    if { [llength $paths] == 0 } {
      lappend unclassified "chain of [lindex $chain 0] ([llength $chain] cells) has no hold path"
      continue
    }
    set served {}
    foreach path $paths {
      set endpoint [get_property $path endpoint]
      set key [get_full_name $endpoint]
      if { ![dict exists $known $key] } {
        dict set known $key [endpoint_class $endpoint]
      }
      set class [dict get $known $key]
      if { $class eq "" } {
        lappend unclassified "chain of [lindex $chain 0]: endpoint [plain $key] fits no class"
        set served {}
        break
      }
      if { $class ni $served } {
        lappend served $class
      }
    }
    if { [llength $served] == 0 } {
      continue
    }
    set class [lindex $served 0]
    dict lappend classes $class $chain
    lappend listing [format "%s | %s | %s | %.2f | %s" [join $chain " "] $class \
      [plain [get_full_name [get_property [lindex $paths 0] endpoint]]] [get_property [lindex $paths 0] slack] [join $served ", "]]
    if { [llength $served] > 1 } {
      dict incr mixed $class
    }
  }
  foreach line [lrange $unclassified 0 19] {
    puts "NOTE unclassified: $line"
  }
  if { [llength $unclassified] > 0 } {
    stop "[llength $unclassified] hold cells or chains cannot be classified"
  }

  # workload activity
  # sign-off writes its activity as a Tcl table of density per second and
  # duty by pin, with names relative to the design under test, and sets it
  # with a command that this timer lacks, so the table is read in a child
  # interpreter and the pins are annotated here
  set activity {}
  switch -- [file extension $::env(HOLD_ACTIVITY)] {
    .tcl {
      set reader [interp create]
      $reader eval { namespace eval ::so {}; proc get_pins { args } { return {} }; proc get_ports { args } { return {} } }
      if { [catch { $reader eval [list source $::env(HOLD_ACTIVITY)] } message] } {
        stop "cannot read $::env(HOLD_ACTIVITY) ($message)"
      }
      set activity [$reader eval { array get ::so::activity }]
      interp delete $reader
      set_cmd_units -time ns
      set annotated 0
      set pins 0
      set hold_pins 0
      set hold_annotated 0
      array set table $activity
      foreach pin [get_pins -hierarchical *] {
        if { [$pin is_pwr_gnd] || [$pin net] eq "NULL" || [[$pin instance] liberty_cell] eq "NULL" } {
          continue
        }
        incr pins
        set name [string map { \\ "" / . } [get_full_name $pin]]
        set hold [dict exists $cells [lindex [split [plain [get_full_name $pin]] /] 0]]
        incr hold_pins $hold
        if { [info exists table($name)] } {
          lassign $table($name) density duty
          set_power_activity -pins $pin -density [expr { $density * 1e-9 }] -duty $duty
          incr annotated
          incr hold_annotated $hold
        }
      }
      foreach port [get_ports *] {
        set name [get_full_name $port]
        if { [info exists table($name)] && [get_property $port direction] eq "input" } {
          lassign $table($name) density duty
          set_power_activity -input_ports $port -density [expr { $density * 1e-9 }] -duty $duty
        }
      }
      set_cmd_units -time ps
    }
    .saif {
      require HOLD_SCOPE
      read_saif -scope $::env(HOLD_SCOPE) $::env(HOLD_ACTIVITY)
    }
    .vcd {
      require HOLD_SCOPE
      read_vcd -scope $::env(HOLD_SCOPE) $::env(HOLD_ACTIVITY)
    }
    default {
      stop "activity $::env(HOLD_ACTIVITY) is no sign-off table, SAIF or VCD"
    }
  }
  if { [file extension $::env(HOLD_ACTIVITY)] ne ".tcl" } {
    set annotated 0
    set pins 0
    set hold_pins 0
    set hold_annotated 0
    foreach pin [get_pins -hierarchical *] {
      if { [$pin is_pwr_gnd] || [$pin net] eq "NULL" || [[$pin instance] liberty_cell] eq "NULL" } {
        continue
      }
      incr pins
      set hold [dict exists $cells [lindex [split [plain [get_full_name $pin]] /] 0]]
      incr hold_pins $hold
      if { [lindex [get_property $pin activity] 2] ne "propagated" } {
        incr annotated
        incr hold_annotated $hold
      }
    }
  }
  set activity_cover [expr { $pins == 0 ? 0.0 : double($annotated) / $pins }]
  puts [format "NOTE activity: %d of %d cell pins annotated, %d of %d hold cell pins" \
    $annotated $pins $hold_annotated $hold_pins]
  if { $activity_cover < $min_cover || $hold_annotated < $hold_pins } {
    stop [format "activity covers %.2f %% of the cell pins (at least %.2f %% and every hold cell pin needed)" \
      [expr { 100 * $activity_cover }] [expr { 100 * $min_cover }]]
  }

  # power at SS
  set scene [sta::find_scene ss]
  set logic 0.0
  set power {}
  foreach inst [sta::network_leaf_instances] {
    if { [$inst liberty_cell] eq "NULL" || [string match fakeram* [get_property $inst ref_name]] } {
      continue
    }
    set total [lindex [sta::instance_power $inst $scene] 3]
    set logic [expr { $logic + $total }]
    set name [plain [get_full_name $inst]]
    if { [dict exists $cells $name] } {
      dict set power $name $total
    }
  }
  if { $logic <= 0 } {
    stop "no logic power at SS"
  }

  # figures by class
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set sections {
    "macro inputs" "macro *"
    "port inputs" "port inputs"
    "scan shift" "scan shift"
    "other" "other"
  }
  set rows {}
  set all_cells 0
  set all_area 0.0
  set all_power 0.0
  foreach { section pattern } $sections {
    set found 0
    foreach class [lsort [dict keys $classes]] {
      if { ![string match $pattern $class] } {
        continue
      }
      incr found
      set chain_list [dict get $classes $class]
      set lengths {}
      set kinds {}
      set area 0.0
      set watts 0.0
      foreach chain $chain_list {
        dict incr lengths [llength $chain]
        foreach name $chain {
          set master [[lindex [dict get $cells $name] 0] getMaster]
          dict incr kinds [$master getName]
          set area [expr { $area + [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
          set watts [expr { $watts + [dict get $power $name] }]
        }
      }
      set count [tcl::mathop::+ {*}[lmap chain $chain_list { llength $chain }]]
      set histogram [join [lmap length [lsort -integer [dict keys $lengths]] { format "%d:%d" $length [dict get $lengths $length] }] " "]
      set kind_list [join [lmap kind [lsort [dict keys $kinds]] { format "%s %d" [regsub {_ASAP7_75t} $kind ""] [dict get $kinds $kind] }] ", "]
      lappend rows [list $section [regsub {^macro } $class ""] [llength $chain_list] \
        [expr { [dict exists $mixed $class] ? [dict get $mixed $class] : 0 }] $count $area \
        [expr { double($count) / [llength $chain_list] }] [lindex [lsort -integer [dict keys $lengths]] end] \
        $histogram $kind_list [expr { $watts * 1e6 }] [expr { 100 * $watts / $logic }]]
      incr all_cells $count
      set all_area [expr { $all_area + $area }]
      set all_power [expr { $all_power + $watts }]
    }
    if { $found == 0 } {
      puts "NOTE section $section holds no chain"
      set empty 1
    }
  }

  # tables
  set heading { section class chains mixed cells "area um2" "mean length" "max length" "chains by length" \
    "cells by kind" "power uW" "share %" }
  set lines {}
  foreach row $rows {
    lassign $row section class chain_count mixed_count count area mean longest histogram kind_list watts share
    lappend lines [list $section $class $chain_count $mixed_count $count [format %.3f $area] [format %.2f $mean] \
      $longest $histogram $kind_list [format %.2f $watts] [format %.3f $share]]
  }
  lappend lines [list all "" [llength [concat {*}[dict values $classes]]] [tcl::mathop::+ 0 {*}[dict values $mixed]] \
    $all_cells [format %.3f $all_area] [format %.2f [expr { double($all_cells) / [llength [concat {*}[dict values $classes]]] }]] \
    [lindex [lsort -integer [lmap chain $chains { llength $chain }]] end] "" "" [format %.2f [expr { $all_power * 1e6 }]] \
    [format %.3f [expr { 100 * $all_power / $logic }]]]
  set widths [lmap title $heading { string length $title }]
  foreach line $lines {
    set widths [lmap width $widths cell $line { expr { max($width, [string length $cell]) } }]
  }

  set source "[file normalize $::env(HOLD_DB)], [clock format $started -format {%Y-%m-%d %H:%M} -timezone :UTC] UTC"
  set inputs [list \
    "layout: [file normalize $::env(HOLD_DB)]" \
    "constraints: [file normalize $::env(HOLD_SDC)]" \
    "hold paths: FF Liberty ([file dirname [lindex $::env(HOLD_LIBS_FF) 0]], [llength $::env(HOLD_LIBS_FF)] files), parasitics [file normalize $::env(HOLD_SPEF_FF)]" \
    "power: SS Liberty ([file dirname [lindex $::env(HOLD_LIBS_SS) 0]], [llength $::env(HOLD_LIBS_SS)] files), parasitics [file normalize $::env(HOLD_SPEF_SS)]" \
    "activity: [file normalize $::env(HOLD_ACTIVITY)][expr { [info exists ::env(HOLD_SCOPE)] ? ", scope $::env(HOLD_SCOPE)" : "" }]" \
    [format "logic power at SS (all cells but the macros): %.4f mW" [expr { $logic * 1e3 }]] \
    "parasitics: [format %.3f [expr { 100 * $parasitic_cover }]] % of $signal_nets nets, activity: [format %.3f [expr { 100 * $activity_cover }]] % of $pins cell pins"]

  set text [open $::env(HOLD_TABLE) w]
  puts $text "hold cells of $design by the class of the endpoint each chain serves"
  foreach line $inputs {
    puts $text $line
  }
  puts $text ""
  puts $text [join [lmap title $heading width $widths { format "%-*s" $width $title }] "  "]
  foreach line $lines {
    puts $text [string trimright [join [lmap cell $line width $widths { format "%-*s" $width $cell }] "  "]]
  }
  close $text

  if { [info exists ::env(HOLD_CHAINS)] && $::env(HOLD_CHAINS) ne "" } {
    set out [open $::env(HOLD_CHAINS) w]
    puts $out "cells | class | endpoint of least slack | slack ps at FF | classes served"
    puts $out [join $listing "\n"]
    close $out
  }

  set rst [open $::env(HOLD_RST) w]
  puts $rst ".. generated by scripts/hold_classes.tcl from $source"
  puts $rst ""
  puts $rst ".. list-table:: Hold cells of $design by endpoint class"
  puts $rst "   :header-rows: 1"
  puts $rst ""
  foreach line [concat [list $heading] $lines] {
    set first 1
    foreach cell $line {
      puts $rst [format "   %s %s" [expr { $first ? "* -" : "  -" }] $cell]
      set first 0
    }
  }
  puts $rst ""
  foreach line $inputs {
    puts $rst "| [string toupper [string index $line 0]][string range $line 1 end]"
  }
  close $rst

  foreach line $lines {
    puts "FIGURE hold_class [join $line { | }]"
  }
  puts [format "FIGURE hold_logic_power_mw_SS %.4f" [expr { $logic * 1e3 }]]
  puts "NOTE tables in $::env(HOLD_TABLE) and $::env(HOLD_RST), [expr { [clock seconds] - $started }] s"
  return [info exists empty]
}

if { [catch { run } failed] } {
  stop $failed
}
if { $failed } {
  puts "FAIL hold_classes: a table section is empty"
  exit 1
}
puts "hold_classes [file tail $::env(HOLD_DB)]: PASS"
