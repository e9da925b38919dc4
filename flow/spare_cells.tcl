set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set core [$block getCoreArea]

set masters {}
foreach name $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 161 "spare cell $name not found"
  }
  lappend masters $master
}
lassign $::env(SPARE_TIE_CELL) tie_name tie_pin
set tie_master [$db findMaster $tie_name]
if { $tie_master == "NULL" } {
  utl::error FLW 162 "tie cell $tie_name not found"
}
set group_width [$tie_master getWidth]
foreach master $masters {
  incr group_width [$master getWidth]
}

# free row space
# each row is kept as its interval less every placed instance, so taps, end
# caps and anything else already placed are avoided
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr { ([$box yMin] - [$core yMin]) / $row_height }]
  lappend rows($index) [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  for { set y [$box yMin] } { $y < [$box yMax] } { incr y $row_height } {
    lappend taken([expr { ($y - [$core yMin]) / $row_height }]) [list [$box xMin] [$box xMax]]
  }
}

proc free_spans { pieces used } {
  set spans {}
  foreach row $pieces {
    lassign $row low high site orient
    set start $low
    foreach interval [lsort -integer -index 0 $used] {
      lassign $interval left right
      if { $right <= $start || $left >= $high } {
        continue
      }
      if { $left > $start } {
        lappend spans [list $start $left $low $site $orient]
      }
      set start [expr { max($start, $right) }]
    }
    if { $start < $high } {
      lappend spans [list $start $high $low $site $orient]
    }
  }
  return $spans
}

# group grid
# The core is cut into equal cells no wider or taller than the pitch, and each
# cell that holds row space for a whole group gets one, in the row and at the
# site nearest its centre.
set pitch [expr { round($::env(SPARE_GROUP_PITCH) * $dbu) }]
set columns [expr { int(ceil(double([$core dx]) / $pitch)) }]
set lines [expr { int(ceil(double([$core dy]) / $pitch)) }]
set cell_width [expr { double([$core dx]) / $columns }]
set cell_height [expr { double([$core dy]) / $lines }]

set groups {}
for { set line 0 } { $line < $lines } { incr line } {
  set bottom [expr { [$core yMin] + $line * $cell_height }]
  set top [expr { $bottom + $cell_height }]
  set centre_y [expr { ($bottom + $top) / 2.0 }]
  for { set column 0 } { $column < $columns } { incr column } {
    set left [expr { [$core xMin] + $column * $cell_width }]
    set right [expr { $left + $cell_width }]
    set centre_x [expr { ($left + $right) / 2.0 }]
    set best ""
    foreach index [array names rows] {
      set y [expr { [$core yMin] + $index * $row_height }]
      if { $y < $bottom || $y + $row_height > $top } {
        continue
      }
      set used [expr { [info exists taken($index)] ? $taken($index) : {} }]
      foreach span [free_spans $rows($index) $used] {
        lassign $span low high origin site orient
        set low [expr { max($low, $left) }]
        set high [expr { min($high, $right) }]
        set first [expr { $origin + int(ceil(($low - $origin) / double($site))) * $site }]
        set last [expr { $origin + int(floor(($high - $group_width - $origin) / double($site))) * $site }]
        if { $last < $first } {
          continue
        }
        set x [expr { $origin + round(($centre_x - $group_width / 2.0 - $origin) / $site) * $site }]
        set x [expr { min(max($x, $first), $last) }]
        set distance [expr { hypot($x + $group_width / 2.0 - $centre_x, $y + $row_height / 2.0 - $centre_y) }]
        if { $best eq "" || $distance < [lindex $best 0] } {
          set best [list $distance $x $y $index $orient]
        }
      }
    }
    if { $best ne "" } {
      lappend groups [lrange $best 1 end]
    }
  }
}

# groups
# The cells and the tie net are dont-touch, because repair would otherwise
# remove the unloaded cells and merge the tie cells of neighbouring groups.
set number 0
set spare_area 0.0
foreach group $groups {
  lassign $group x y index orient
  set prefix [format "spare_%02d" $number]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  [$tie findITerm $tie_pin] connect $tie_net
  set cells [list $tie]
  set kind 0
  foreach master $masters {
    set inst [odb::dbInst_create $block $master ${prefix}_[format %02d $kind]_[$master getName]]
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $tie_net
      }
    }
    lappend cells $inst
    incr kind
  }
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    lappend taken($index) [list $x [expr { $x + [[$inst getMaster] getWidth] }]]
    incr x [[$inst getMaster] getWidth]
    set spare_area [expr { $spare_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / $dbu / $dbu }]
  }
  $tie_net setDoNotTouch 1
  incr number
}
global_connect

# reach
# The rows are sampled every micron and at both ends of each row piece. The
# strips beside the corner macros hold no rows, so no cell can be placed
# there and they are left out.
set macro_area 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set macro_area [expr { $macro_area + [$box dx] * double([$box dy]) / $dbu / $dbu }]
  }
}
set free_area [expr { [$core dx] * double([$core dy]) / $dbu / $dbu - $macro_area }]

set boxes {}
foreach group $groups {
  lassign $group x y
  lappend boxes [list $x $y [expr { $x + $group_width }] [expr { $y + $row_height }]]
}
set step [expr { round($dbu) }]
set farthest 0.0
set farthest_at ""
set row_area 0.0
foreach index [array names rows] {
  set y [expr { [$core yMin] + $index * $row_height + $row_height / 2 }]
  foreach row $rows($index) {
    lassign $row low high
    set row_area [expr { $row_area + ($high - $low) * double($row_height) / $dbu / $dbu }]
    set points [list $low $high]
    for { set x [expr { $low + $step / 2 }] } { $x < $high } { incr x $step } {
      lappend points $x
    }
    foreach x $points {
      set nearest ""
      foreach box $boxes {
        lassign $box left bottom right top
        set distance [expr { hypot(max($left - $x, 0, $x - $right), max($bottom - $y, 0, $y - $top)) }]
        if { $nearest eq "" || $distance < $nearest } {
          set nearest $distance
        }
      }
      if { $nearest > $farthest } {
        set farthest $nearest
        set farthest_at [format "%.2f %.2f" [expr { $x / $dbu }] [expr { $y / $dbu }]]
      }
    }
  }
}

utl::report [format "spare cells: %d groups of %d cells on a %d x %d grid (%.2f x %.2f um), %d cells, %.1f um2" \
  $number [expr { [llength $masters] + 1 }] $columns $lines [expr { $cell_width / $dbu }] [expr { $cell_height / $dbu }] \
  [expr { $number * ([llength $masters] + 1) }] $spare_area]
utl::report [format "spare cells: rows %.1f um2 of %.1f um2 outside the macros, farthest row point %.2f um from a group (at %s)" \
  $row_area $free_area [expr { $farthest / $dbu }] $farthest_at]
