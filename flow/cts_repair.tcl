set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]

proc is_repeater { master } {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in { POWER GROUND } } {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr { $inputs == 1 && $outputs == 1 }]
}

# inputs without a buffer
# a repair before the tree can take out the buffer behind an input, and
# every port that switches needs one, so the missing ones come back here and
# are kept
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net == "NULL" || [$net getSigType] in { POWER GROUND } } {
    continue
  }
  set loads [$net getITerms]
  if { [llength $loads] == 0 } {
    continue
  }
  if { [llength $loads] == 1 && [is_repeater [[[lindex $loads 0] getInst] getMaster]] } {
    continue
  }
  set name [string map { [ _ ] "" } [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$name]
  set inner [odb::dbNet_create $block ${name}_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  lappend port_buffers [$buffer getName]
}
if { [llength $port_buffers] > 0 } {
  set_dont_touch [get_cells $port_buffers]
  detailed_placement
}
utl::info FLW 213 "[llength $port_buffers] input ports buffered again: [lmap name $port_buffers { string range $name 12 end }]"

# port buffers beside their pins
# placement takes the buffer of a wide fanout input to its loads, which
# leaves the long wire on the port net, outside the timing model's arcs.
# These buffers are moved to their pins and held there.
set held_buffers {}
foreach name $::env(PORT_BUFFERS_AT_PIN) {
  set bterm [$block findBTerm $name]
  set loads [[$bterm getNet] getITerms]
  if { [llength $loads] != 1 || ![is_repeater [[[lindex $loads 0] getInst] getMaster]] } {
    utl::error FLW 216 "port $name has no buffer of its own"
  }
  set buffer [[lindex $loads 0] getInst]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  lappend held_buffers $buffer
}
detailed_placement
foreach buffer $held_buffers {
  $buffer setPlacementStatus FIRM
  lassign [$buffer getLocation] x y
  utl::report [format "%s held at (%.2f, %.2f)" [$buffer getName] [expr { $x / double([$block getDbUnitsPerMicron]) }] [expr { $y / double([$block getDbUnitsPerMicron]) }]]
}

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
# tap balance
# the tree builder balances each tap's tree alone, so a tap with fewer or
# nearer sinks comes early. A buffer goes in front of the tap that holds the
# earliest sink, as long as its latest sink then stays before the latest sink
# of the whole tree, so the skew shrinks and the insertion delay does not grow.
proc tap_of { net } {
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    if { [string match clk_tap_* [$driver getName]] } {
      return [$driver getName]
    }
    set input [$driver findITerm [expr { [string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A" }]]
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc tap_spans { } {
  sta::worst_slack_cmd max
  set edge [lindex [[get_clocks core_clk] waveform] 0]
  set spans {}
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "" || $iterm == "NULL" || [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    set tap [tap_of [$iterm getNet]]
    if { $tap eq "" } {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if { $path eq "NULL" || $path eq "" } {
      continue
    }
    set arrival [expr { ([$path arrival] - $edge) * 1e12 }]
    if { ![dict exists $spans $tap] } {
      dict set spans $tap [list $arrival $arrival]
    }
    lassign [dict get $spans $tap] early late
    dict set spans $tap [list [expr { min($early, $arrival) }] [expr { max($late, $arrival) }]]
  }
  return $spans
}

set delay_master [[ord::get_db] findMaster $::env(CTS_TAP_DELAY_CELL)]
set step 20.0
set delays {}
for { set round 0 } { $round < 8 } { incr round } {
  set spans [tap_spans]
  set first ""
  set latest -1e9
  dict for { tap span } $spans {
    lassign $span early late
    set latest [expr { max($latest, $late) }]
    if { $first eq "" || $early < [lindex [dict get $spans $first] 0] } {
      set first $tap
    }
  }
  dict for { tap span } $spans {
    utl::report [format "round %d %s: %.1f to %.1f ps" $round $tap {*}$span]
  }
  if { [info exists moved_tap] } {
    set step [expr { max($step, [lindex [dict get $spans $moved_tap] 0] - $moved_from) }]
  }
  if { [lindex [dict get $spans $first] 1] + $step >= $latest } {
    break
  }
  set moved_tap $first
  set moved_from [lindex [dict get $spans $first] 0]
  set tap [$block findInst $first]
  set input [$tap findITerm A]
  set feed [$input getNet]
  set name ${first}_delay$round
  set delay [odb::dbInst_create $block $delay_master $name]
  set inner [odb::dbNet_create $block ${name}_out]
  $inner setSigType CLOCK

  # the trunk is kept from repairs, and is opened only for this change
  $feed setDoNotTouch 0
  $tap setDoNotTouch 0
  [$delay findITerm A] connect $feed
  $input disconnect
  $input connect $inner
  [$delay findITerm Y] connect $inner
  $feed setDoNotTouch 1
  $tap setDoNotTouch 1
  lassign [$tap getLocation] x y
  $delay setLocation $x [expr { $y + [[$tap getMaster] getHeight] }]
  $delay setPlacementStatus PLACED
  lappend delays $name
  estimate_parasitics -placement
}
if { [llength $delays] > 0 } {
  set_dont_touch [get_cells $delays]
  detailed_placement
  estimate_parasitics -placement
}
utl::info FLW 214 "[llength $delays] delay buffers in front of taps: $delays"

report_clock_skew
report_clock_skew -hold

source $::env(FLOW_DIR)/hold_repair.tcl
repair_hold_by_class 0 0 0
stock_repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
