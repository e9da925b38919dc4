proc stop { message } {
  puts "FAIL chip_timing: $message"
  exit 1
}

foreach name { CHIP_DB CHIP_SDC CHIP_CORNER CHIP_LIB_DIR CHIP_COPY_LIB CHIP_COPY_SDC CHIP_PARASITICS CHIP_RC } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
}
set corner $::env(CHIP_CORNER)
if { $corner ni { SS FF } } {
  stop "corner $corner is not read, SS or FF expected"
}

# one corner a session, with the releases of the cells that the flow reads
foreach { group release } { AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz } {
  foreach vt { RVT LVT SLVT } {
    set path $::env(CHIP_LIB_DIR)/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    if { ![file readable $path] } {
      stop "cannot read $path"
    }
    read_liberty $path
  }
}
read_liberty $::env(CHIP_COPY_LIB)
read_db $::env(CHIP_DB)
read_sdc $::env(CHIP_SDC)
source $::env(CHIP_RC)

switch $::env(CHIP_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(CHIP_RULES)
    write_spef $::env(CHIP_SPEF)
    read_spef $::env(CHIP_SPEF)
  }
  default { stop "parasitics '$::env(CHIP_PARASITICS)' unknown" }
}
set_propagated_clock [all_clocks]

# slack
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -through [get_pins u_cqs*/*] -fields { slew cap } -digits 1
report_checks -path_delay min -through [get_pins u_cqs*/*] -fields { slew cap } -digits 1
puts "FIGURE chip_wns_${corner} [format %.1f [expr { [sta::worst_slack_cmd max] * 1e12 }]]"
puts "FIGURE chip_whs_${corner} [format %.1f [expr { [sta::worst_slack_cmd min] * 1e12 }]]"

# budgets of the block's constraints, per port: clock, direction, max and min delay
set text [string map { "\\\n" " " } [read [open $::env(CHIP_COPY_SDC)]]]
set budgets {}
set references ""
foreach line [split $text \n] {
  if { [regexp {^set imola_cqs_reference_arrival \{(.*)\}$} $line -> references] } {
    continue
  }
  if { [regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(max|min) .*\[get_ports \{(\S+)\}\]$} \
          $line -> direction delay clock side port] } {
    dict set budgets $port clock $clock
    dict set budgets $port direction $direction
    dict set budgets $port $side $delay
  }
}
if { [dict size $budgets] == 0 || $references eq "" } {
  stop "$::env(CHIP_COPY_SDC) gives no port budgets or no reference arrivals"
}

set interfaces {
  completions {cpl_*}
  sq_head {sqh_*}
  credits {crd_*}
  descriptors {dsc_*}
  ahb {ahb_*}
  tick {tick_1us}
  core_reset {core_rst_n}
}

proc interface_of { port } {
  regsub {\[\d+\]$} $port "" name
  foreach { interface pattern } $::interfaces {
    if { [string match $pattern $name] } {
      return $interface
    }
  }
  return ""
}

# a clock pin takes its rising edge only, since its falling one comes half
# a period later
proc worst_of { pin late { edges { rise fall } } } {
  set values {}
  foreach edge $edges {
    set value [get_property $pin arrival_[expr { $late ? "max" : "min" }]_$edge]
    if { $value ne "" && $value > -1e29 && $value < 1e29 } {
      lappend values $value
    }
  }
  if { [llength $values] == 0 } {
    return ""
  }
  return [expr { $late ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values] }]
}

set found {}
dict for { port entry } $budgets {
  lappend found [interface_of $port]
}
foreach { interface pattern } $interfaces {
  if { $interface ni $found } {
    stop "$::env(CHIP_COPY_SDC) gives no budget of the $interface interface"
  }
}

# Inputs of a copy take their latest arrival, counted from the clock at the
# copy's clock pin, against b + L at the slow corner, and their earliest,
# which must not come before E, at the fast one. Outputs take the time that
# the top leaves after the pin (period, less the latest arrival and the
# slack through it) against b - L. Ports in scan or held at a constant are
# passed over.
array set used {}
array set allowed {}
array set margins {}
foreach copy { u_cqs0 u_cqs1 } {
  dict for { port entry } $budgets {
    set interface [interface_of $port]
    if { $interface eq "" } {
      continue
    }
    set clock [dict get $entry clock]
    lassign [dict get $references $clock $corner] early late
    set clock_pin [get_pins $copy/$clock]
    set pin [get_pins $copy/$port]
    if { $pin eq "" || $clock_pin eq "" } {
      stop "no pin $copy/$port or $copy/$clock at the top"
    }
    set period [get_property [get_clocks $clock] period]
    set direction [dict get $entry direction]
    if { $corner eq "SS" } {
      set clock_arrival [worst_of $clock_pin 1 rise]
      set arrival [worst_of $pin 1]
      if { $arrival eq "" } {
        continue
      }
      if { $direction eq "input" } {
        set figure [expr { $arrival - $clock_arrival }]
        set limit [expr { [dict get $entry max] + $late }]
      } else {
        set slack [get_property $pin slack_max]
        if { $slack eq "" || $slack > 1e29 } {
          continue
        }
        set figure [expr { $period + $clock_arrival - $arrival - $slack }]
        set limit [expr { [dict get $entry max] - $late }]
      }
    } elseif { $direction eq "input" } {
      set clock_arrival [worst_of $clock_pin 0 rise]
      set arrival [worst_of $pin 0]
      if { $arrival eq "" } {
        continue
      }
      set figure [expr { $arrival - $clock_arrival }]
      set limit $early
    } else {
      continue
    }
    set margin [expr { $corner eq "SS" ? $limit - $figure : $figure - $limit }]
    set key "$copy $interface $direction"
    if { ![info exists margins($key)] || $margin < $margins($key) } {
      set used($key) $figure
      set allowed($key) $limit
      set margins($key) $margin
    }
  }
}

foreach copy { u_cqs0 u_cqs1 } {
  foreach { interface pattern } $interfaces {
    set key "$copy $interface input"
    if { ![info exists used($key)] } {
      stop "no input of the $interface interface of $copy was timed"
    }
  }
}
set misses 0
foreach key [lsort [array names used]] {
  lassign $key copy interface direction
  set margin $margins($key)
  set verdict [expr { $margin >= 0 ? "ok" : "FAIL" }]
  if { $margin < 0 } {
    incr misses
  }
  puts [format "%s budget %s %s %s %s %.1f against %.1f margin %.1f" \
          $verdict $corner $copy $interface $direction $used($key) $allowed($key) $margin]
}

# the model's insertion from its clock pin, as its clock tree path tables
# give it for a rising edge at the pin's transition
proc model_insertion { lib_text clock kind slew } {
  set start [string first "pin(\"$clock\")" $lib_text]
  set end [string first "\n    pin(" $lib_text [expr { $start + 1 }]]
  set pin [string range $lib_text $start $end]
  set table [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"}]
  if { $start < 0 || ![regexp $table $pin -> template values] } {
    stop "no ${kind}_clock_tree_path on $clock in the model"
  }
  set axis [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*index_1\("([^"]+)"}]
  if { ![regexp $axis $lib_text -> index] } {
    stop "no template $template in the model"
  }
  set index [split $index ,]
  set values [split $values ,]
  for { set i 1 } { $i < [llength $index] - 1 && [lindex $index $i] < $slew } { incr i } {}
  set x0 [lindex $index [expr { $i - 1 }]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr { $i - 1 }]]
  set y1 [lindex $values $i]
  return [expr { $y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0) }]
}
set lib_text [read [open $::env(CHIP_COPY_LIB)]]

# clock arrivals without derates, at the top's registers and at the copies'
# clock pins, and inside the copies with the models' own insertion
unset_timing_derate
foreach clock { core_clk ahb_hclk } {
  set registers {}
  foreach pin [get_pins -hierarchical */CLK] {
    if { [get_property [get_property $pin clocks] name] eq $clock } {
      lappend registers [worst_of $pin 1 rise]
    }
  }
  set registers [lsort -real $registers]
  puts [format "FIGURE chip_%s_registers_%s %d from %.1f to %.1f" $clock $corner \
          [llength $registers] [lindex $registers 0] [lindex $registers end]]
  foreach copy { u_cqs0 u_cqs1 } {
    set pin [get_pins $copy/$clock]
    set arrival [worst_of $pin 1 rise]
    set slew [get_property $pin slew_max_rise]
    puts [format "FIGURE chip_%s_%s_pin_%s %.1f slew %.1f, inside from %.1f to %.1f" $clock $copy $corner \
            $arrival $slew [expr { $arrival + [model_insertion $lib_text $clock min $slew] }] \
            [expr { $arrival + [model_insertion $lib_text $clock max $slew] }]]
  }
  report_clock_latency -clock $clock -include_internal_latency -digits 1
  report_clock_skew -clock $clock -include_internal_latency -digits 1
}

if { $misses > 0 } {
  puts "FAIL chip_timing: $misses copy interfaces outside their budgets at $corner"
  exit 1
}
puts "ok chip_timing: every copy interface within its budget at $corner"
