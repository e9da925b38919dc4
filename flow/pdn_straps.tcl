set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set m6 [[[ord::get_db] getTech] findLayer M6]
set core [$block getCoreArea]
set width [expr { round($::env(PDN_M6_WIDTH) * $dbu) }]
set spacing [expr { round(0.072 * $dbu) }]

# M6 shapes of the grid so far
# landings of the rail and macro via stacks, as a strap joins M7 through
# those of its own net that it covers and must clear all others, since M6
# takes rectangles only
foreach net {VDD VSS} {
  set landings($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] || [$box getBlockVia] == "NULL" } {
        continue
      }
      set via [$box getBlockVia]
      if { [[$via getBottomLayer] getName] ne "M6" && [[$via getTopLayer] getName] ne "M6" } {
        continue
      }
      lappend landings($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# straps
# each strap runs the core width, broken where a landing is in the way, and
# a piece that covers no landing of its own net would float and is left out
set low [expr { [$core yMin] / $dbu }]
set high [expr { [$core yMax] / $dbu }]
set pieces 0
foreach { net centre } [strap_centres M6 $::env(PDN_M6_PAIRS) $low $high] {
  set other [expr { $net eq "VDD" ? "VSS" : "VDD" }]
  set bottom [expr { round($centre * $dbu) - $width / 2 }]
  set top [expr { $bottom + $width }]

  set blocked {}
  foreach owner [list $other $net] {
    foreach box $landings($owner) {
      lassign $box x0 y0 x1 y1
      set near [expr { $y1 + $spacing > $bottom && $y0 - $spacing < $top }]
      set covered [expr { $owner eq $net && $y0 >= $bottom && $y1 <= $top }]
      if { $near && !$covered } {
        lappend blocked [list [expr { $x0 - $spacing }] [expr { $x1 + $spacing }]]
      }
    }
  }

  set start [$core xMin]
  set segments {}
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span x0 x1
    if { $x0 > $start } {
      lappend segments [list $start $x0]
    }
    set start [expr { max($start, $x1) }]
  }
  if { $start < [$core xMax] } {
    lappend segments [list $start [$core xMax]]
  }

  set swire [lindex [[$block findNet $net] getSWires] 0]
  foreach segment $segments {
    lassign $segment x0 x1
    set joined 0
    foreach box $landings($net) {
      lassign $box left lower right upper
      if { $left >= $x0 && $right <= $x1 && $lower >= $bottom && $upper <= $top } {
        set joined 1
        break
      }
    }
    if { $joined } {
      odb::dbSBox_create $swire $m6 $x0 $bottom $x1 $top STRIPE
      incr pieces
    }
  }
}
utl::info FLW 151 "$pieces M6 strap pieces"
