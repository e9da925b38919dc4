if { [info exists ::env(LAYOUT_TOOL_TCL)] } {
  source $::env(LAYOUT_TOOL_TCL)
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set core [$block getCoreArea]
set trunk_master [$db findMaster $::env(CTS_TRUNK_CELL)]
if { $trunk_master == "NULL" } {
  utl::error FLW 201 "trunk cell $::env(CTS_TRUNK_CELL) not found"
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    utl::error FLW 202 "clock port $name missing"
  }
  return [$bterm getNet]
}

proc iterm_centre { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# a clock buffer centred on x y (um), driven by input_net
proc clock_buffer { block master name x y input_net } {
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set inst [odb::dbInst_create $block $master $name]
  set x [expr { round($x * $dbu - [$master getWidth] / 2.0) }]
  set y [expr { round($y * $dbu - [$master getHeight] / 2.0) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $inst
}

set core_net [port_net $block core_clk]
set ahb_net [port_net $block ahb_hclk]

# macro clock pins
# each macro clock pin gets a leaf buffer of its own beside it, whose input
# is a sink of the register tree like any flop, so that the tree builder
# balances the macros with the flops and gives them no macro tree
set macro_master [$db findMaster $::env(CTS_MACRO_CELL)]
set macro_buffers {}
foreach iterm [$core_net getITerms] {
  if { ![[[$iterm getInst] getMaster] isBlock] || [[$iterm getMTerm] getName] ne $::env(CTS_MACRO_CLOCK_PIN) } {
    continue
  }
  set box [$iterm getBBox]
  set name "clk_macro_[string map { \\ "" . _ [ _ ] _ } [[$iterm getInst] getName]]"
  $iterm disconnect
  set buffer [clock_buffer $block $macro_master $name [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }] $core_net]
  $iterm connect [[$buffer findITerm Y] getNet]
  lappend macro_buffers $buffer
}
utl::info FLW 203 "[llength $macro_buffers] macro clock pins on leaf buffers of their own"

# trunk
# root at the south pin, an M5 spine to the core centre, an M6 bar to the
# middle of each half and M5 branches from there to a tap next to each
# macro row
set centre_x [expr { ([$core xMin] + [$core xMax]) / 2.0 / $dbu }]
set centre_y [expr { ([$core yMin] + [$core yMax]) / 2.0 / $dbu }]
set west_x [expr { ([$core xMin] / $dbu + $centre_x) / 2.0 }]
set east_x [expr { ([$core xMax] / $dbu + $centre_x) / 2.0 }]
set offset $::env(CTS_TAP_OFFSET)
set pin_box [[$block findBTerm core_clk] getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu }]

set root [clock_buffer $block $trunk_master clk_trunk_root $pin_x [expr { [$core yMin] / $dbu + 1.0 }] $core_net]
set root_net [[$root findITerm Y] getNet]
set trunk_nets [list $root_net]
set trunk_insts [list $root]
set taps {}
foreach { side x } [list west $west_x east $east_x] {
  set branch [clock_buffer $block $trunk_master clk_trunk_$side $x $centre_y $root_net]
  lappend trunk_insts $branch
  set branch_net [[$branch findITerm Y] getNet]
  lappend trunk_nets $branch_net
  foreach { row y } [list north [expr { $centre_y + $offset }] south [expr { $centre_y - $offset }]] {
    set tap [clock_buffer $block $trunk_master clk_tap_${side}_$row $x $y $branch_net]
    lappend trunk_insts $tap
    dict set taps ${side}_$row [[$tap findITerm Y] getNet]
  }
}

# sinks to the taps by quadrant
# clock gates go with their own position, and the nets behind them are
# listed for the tree builder, which otherwise leaves them without a tree
set gated_nets {}
set sinks {}
set moved 0
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if { $inst == $root } {
    continue
  }
  lassign [iterm_centre $iterm] x y
  set side [expr { $x < $centre_x * $dbu ? "west" : "east" }]
  set row [expr { $y < $centre_y * $dbu ? "south" : "north" }]
  $iterm disconnect
  $iterm connect [dict get $taps ${side}_$row]
  dict incr sinks ${side}_$row
  incr moved
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
dict for { tap count } $sinks {
  utl::report "tap $tap: $count sinks"
}
utl::info FLW 204 "$moved sinks moved to [dict size $taps] taps, [llength $gated_nets] gated branches"

# trunk wiring rule, kept by the router and left alone by repairs
set widths {}
set spacings {}
foreach { layer width spacing } $::env(CTS_TRUNK_RULE) {
  lappend widths $layer $width
  lappend spacings $layer $spacing
}
create_ndr -name CLK_TRUNK -width $widths -spacing $spacings
foreach net $trunk_nets {
  assign_ndr -ndr CLK_TRUNK -net [$net getName]
}
set_dont_touch [get_cells [lmap inst [concat $trunk_insts $macro_buffers] { $inst getName }]]
set_dont_touch [get_nets [lmap net $trunk_nets { $net getName }]]

# clock wires are estimated on the trunk layer, not the platform average
set_wire_rc -clock -layer [lindex $::env(CTS_TRUNK_RULE) 0]

# gated branches first, so that the tap trees see the delay behind each
# clock gate and balance it against the flops
set tree_args [concat [list -buf_list $::env(CTS_BUF_LIST) -apply_ndr none] \
  [expr { [info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : {} }]]
clock_tree_synthesis -clk_nets [lmap net $gated_nets { $net getName }] {*}$tree_args
set ::env(CTS_ARGS) [concat [list -clk_nets [lmap net [concat [dict values $taps] [list $ahb_net]] \
  { $net getName }]] $tree_args]
