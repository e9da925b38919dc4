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

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
