set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

# macros of one master whose names hold the word, ordered by the indices in
# their names (bank, then macro within the bank)
proc macros_by_index { block master_name word } {
  set found {}
  foreach inst [$block getInsts] {
    set name [string map { \\ "" } [$inst getName]]
    if { [[$inst getMaster] getName] eq $master_name && [string first $word $name] >= 0 } {
      set key [join [lmap index [regexp -all -inline {[0-9]+} $name] { format %04d $index }] .]
      lappend found [list $key $inst]
    }
  }
  return [lmap entry [lsort -index 0 $found] { lindex $entry 1 }]
}

proc size_of { inst dbu } {
  set master [$inst getMaster]
  return [list [expr { [$master getWidth] / $dbu }] [expr { [$master getHeight] / $dbu }]]
}

# place_macro moves a macro onto the grid of its pin layer, so every target
# is first taken inwards onto that grid to keep flush macros inside the core
proc inward { value pitch direction } {
  if { $direction > 0 } {
    return [expr { ceil($value / $pitch - 1e-6) * $pitch }]
  }
  return [expr { floor($value / $pitch + 1e-6) * $pitch }]
}

proc place { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# macros by master and name
set context [macros_by_index $block fakeram_256x64 u_ctx_ram]
set status [macros_by_index $block fakeram7_256x34 u_sts_ram]
set buffers [macros_by_index $block fakeram_256x128 u_rsp_ram]
if { [llength $context] != 8 || [llength $status] != 8 || [llength $buffers] != 2 } {
  utl::error FLW 121 "found [llength $context] context, [llength $status] status and\
    [llength $buffers] response macros, expected 8, 8 and 2"
}

set core [$block getCoreArea]
set core_left [expr { [$core xMin] / $dbu }]
set core_bottom [expr { [$core yMin] / $dbu }]
set core_right [expr { [$core xMax] / $dbu }]
set core_top [expr { [$core yMax] / $dbu }]
set center_x [expr { ($core_left + $core_right) / 2.0 }]
set center_y [expr { ($core_bottom + $core_top) / 2.0 }]

lassign [size_of [lindex $context 0] $dbu] context_width row_height
lassign [size_of [lindex $status 0] $dbu] status_width
lassign [size_of [lindex $buffers 0] $dbu] buffer_width buffer_height
set channel $::env(TILE_CHANNEL)
set clearance $::env(BUFFER_CLEARANCE)
set tile_width [expr { $context_width + $channel + $status_width }]
set pitch 0.048

# macros side by side keep a seam between their M4 obstructions, which the
# router checks against the 72 nm spacing of wide M4
set seam 0.144

# fit
# the response buffers are taller than the band between the bank rows and
# reach into the central gap of each row, so that gap holds both buffers and
# a pin channel on each side, and the width left over goes to the row ends
set middle_band [expr { $core_top - $core_bottom - 2.0 * $row_height }]
if { $buffer_height > $core_top - $core_bottom } {
  utl::error FLW 122 "response buffers ($buffer_height um) taller than the core"
}
set central_gap [expr { 2.0 * ($buffer_width + $clearance) + $seam }]
set spare [expr { $core_right - $core_left - 4.0 * $tile_width - 2.0 * $seam - $central_gap - 4.0 * $pitch }]
if { $spare < 0.0 } {
  utl::error FLW 123 [format "bank rows need %.2f um more core width" [expr { -$spare }]]
}
utl::info FLW 124 [format "middle band %.2f um, buffers reach %.2f um into each row, outer margin %.2f um" \
  $middle_band [expr { max(0.0, ($buffer_height - $middle_band) / 2.0) }] [expr { $spare / 2.0 }]]

# bank tiles
# tiles 0 to 3 west to east along the north edge, 4 to 7 along the south
# edge, each a context macro and a status macro with pin edges facing. East
# of the centre the tiles are mirrored, so that the wider context macros
# stand at both ends of each row, where the bumps feed from one side only.
set west_start [inward [expr { $core_left + $spare / 2.0 }] $pitch 1]
set east_start [inward [expr { $center_x + $buffer_width + $clearance + $seam / 2.0 }] $pitch 1]

# rows
# every macro's supply stripes repeat at 0.768 um, so the north row and the
# buffers sit a whole number of stripe pitches from the south row. The M6
# straps can then pass over all of them on one track (see pdn_straps.tcl).
set stripe_pitch 0.768
set south_y [inward $core_bottom $pitch 1]
set north_y [expr { $south_y + floor(($core_top - $row_height - $south_y) / $stripe_pitch + 1e-6) * $stripe_pitch }]

for { set tile 0 } { $tile < 8 } { incr tile } {
  if { $tile % 2 == 0 } {
    set x [expr { $tile % 4 == 0 ? $west_start : $east_start }]
  }
  if { $tile < 4 } {
    set y $north_y
  } else {
    set y $south_y
  }
  if { $tile % 4 < 2 } {
    place [lindex $context $tile] $x $y MY
    set x [inward [expr { $x + $context_width + $channel }] $pitch 1]
    place [lindex $status $tile] $x $y R0
    set x [inward [expr { $x + $status_width + $seam }] $pitch 1]
  } else {
    place [lindex $status $tile] $x $y MY
    set x [inward [expr { $x + $status_width + $channel }] $pitch 1]
    place [lindex $context $tile] $x $y R0
    set x [inward [expr { $x + $context_width + $seam }] $pitch 1]
  }
}

# response buffers
set y [expr { $south_y + round(($center_y - $buffer_height / 2.0 - $south_y) / $stripe_pitch) * $stripe_pitch }]
set x [inward [expr { $center_x - $buffer_width - $seam / 2.0 }] $pitch -1]
place [lindex $buffers 0] $x $y R0
place [lindex $buffers 1] [inward [expr { $x + $buffer_width + $seam }] $pitch 1] $y MY

foreach inst [concat $context $status $buffers] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::report [format "%-44s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr { [$box xMin] / $dbu }] [expr { [$box yMin] / $dbu }] [$inst getOrient]]
}
