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

# supply pin rows of the macros
# over a macro the landings of its M4 stripes lie 0.384 um apart and change
# net each time, so a strap passes a macro only when it runs within a small
# tolerance of one of its own net's stripes
set tolerance [expr { round(0.117 * $dbu) }]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set flipped [expr { [$inst getOrient] in { MX R180 } }]
  set rows [dict create VDD {} VSS {}]
  foreach net {VDD VSS} {
    set mterm [$master findMTerm $net]
    if { $mterm == "NULL" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set centre [expr { ([$shape yMin] + [$shape yMax]) / 2 }]
        if { $flipped } {
          set centre [expr { [$master getHeight] - $centre }]
        }
        dict lappend rows $net [expr { [$box yMin] + $centre }]
      }
    }
  }
  lappend macros [list [$box yMin] [$box yMax] $rows]
}

proc passes_macros { macros net centre half_width tolerance } {
  foreach macro $macros {
    lassign $macro bottom top rows
    if { $centre + $half_width < $bottom || $centre - $half_width > $top } {
      continue
    }
    set aligned 0
    foreach row [dict get $rows $net] {
      if { abs($row - $centre) <= $tolerance } {
        set aligned 1
        break
      }
    }
    if { !$aligned } {
      return 0
    }
  }
  return 1
}

# strap centres
# each nominal centre moves by whole rail pairs, at most three each way, to
# the nearest place where it passes every macro it crosses, keeping 0.9 um
# from the straps already placed
set rail_pair [expr { round(2 * 0.27 * $dbu) }]
set clearance [expr { round(0.9 * $dbu) }]
set low [expr { [$core yMin] / $dbu }]
set high [expr { [$core yMax] / $dbu }]
set straps {}
set moved 0
foreach { net nominal } [strap_centres M6 $::env(PDN_M6_PAIRS) $low $high] {
  set nominal [expr { round($nominal * $dbu) }]
  set chosen $nominal
  foreach step {0 -1 1 -2 2 -3 3} {
    set centre [expr { $nominal + $step * $rail_pair }]
    if { $centre - $width / 2 < [$core yMin] || $centre + $width / 2 > [$core yMax] } {
      continue
    }
    set free 1
    foreach { other_net other } $straps {
      if { abs($other - $centre) < $clearance } {
        set free 0
      }
    }
    if { $free && [passes_macros $macros $net $centre [expr { $width / 2 }] $tolerance] } {
      set chosen $centre
      break
    }
  }
  if { $chosen != $nominal } {
    incr moved
  }
  lappend straps $net $chosen
}
utl::info FLW 152 "$moved of [expr { [llength $straps] / 2 }] M6 straps moved to pass the macros"

# straps
# each strap runs the core width, broken where a landing is in the way, and
# a piece that covers no landing of its own net would float and is left out
set pieces 0
foreach { net centre } $straps {
  set other [expr { $net eq "VDD" ? "VSS" : "VDD" }]
  set bottom [expr { $centre - $width / 2 }]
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

# strap crossings
# a crossing of an M6 and an M7 strap of one net that has no landing, over a
# macro edge or in a halo, gets V6 cuts of its own, so the two layers form a
# mesh there too. The cuts are copies of a rail stack's top via, which is as
# wide as the M7 strap, placed 80 nm apart.
set m7 [[[ord::get_db] getTech] findLayer M7]
set cut_pitch [expr { round(0.08 * $dbu) }]
set added 0
foreach net {VDD VSS} {
  set m6_pieces {}
  set m7_straps {}
  set v6_boxes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getBlockVia]
        if { $via != "NULL" && [[$via getBottomLayer] getName] eq "M6" && [[$via getTopLayer] getName] eq "M7" } {
          lappend v6_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          set top_via([expr { [$box xMax] - [$box xMin] }]) $via
        }
        continue
      }
      set rectangle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      switch [[$box getTechLayer] getName] {
        M6 { lappend m6_pieces $rectangle }
        M7 { lappend m7_straps $rectangle }
      }
    }
  }

  set swire [lindex [[$block findNet $net] getSWires] 0]
  foreach piece $m6_pieces {
    lassign $piece left bottom right top
    foreach strap $m7_straps {
      lassign $strap x0 y0 x1 y1
      if { $x0 < $left || $x1 > $right || $y0 > $bottom || $y1 < $top } {
        continue
      }
      set found 0
      foreach box $v6_boxes {
        lassign $box vx0 vy0 vx1 vy1
        if { $vx0 >= $x0 && $vx1 <= $x1 && $vy0 >= $bottom && $vy1 <= $top } {
          set found 1
          break
        }
      }
      if { $found || ![info exists top_via([expr { $x1 - $x0 }])] } {
        continue
      }
      set via $top_via([expr { $x1 - $x0 }])
      set centre_x [expr { ($x0 + $x1) / 2 }]
      set centre_y [expr { ($bottom + $top) / 2 }]
      foreach step {-1 0 1} {
        odb::dbSBox_create $swire $via $centre_x [expr { $centre_y + $step * $cut_pitch }] STRIPE
      }
      incr added
    }
  }
  array unset top_via
}
utl::info FLW 153 "$added M6 to M7 crossings given their own cuts"

# rail cut end caps
# the rail stacks' V1 cuts have no M2 beyond their upper and lower edges, and
# a signal V1 on the next M2 track then stands 29.5 nm from them, inside the
# deck's 30 nm for two cuts without end caps (V1.S.3). An M2 pad 7 nm beyond
# every cut of the array gives them end caps, and the router keeps its own
# M2 off the pad.
set m2 [[[ord::get_db] getTech] findLayer M2]
set cap [expr { round(0.007 * $dbu) }]
set capped 0
foreach net {VDD VSS} {
  set swire [lindex [[$block findNet $net] getSWires] 0]
  set pads {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if { ![$box isVia] || [$box getBlockVia] == "NULL" } {
        continue
      }
      set via [$box getBlockVia]
      if { [[$via getBottomLayer] getName] ne "M1" || [[$via getTopLayer] getName] ne "M2" } {
        continue
      }
      lassign [$box getViaXY] x y
      set cuts {}
      foreach shape [$via getBoxes] {
        if { [[$shape getTechLayer] getName] eq "V1" } {
          lappend cuts [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
      if { [llength $cuts] == 0 } {
        continue
      }
      set left [tcl::mathfunc::min {*}[lmap { x0 y0 x1 y1 } $cuts { set x0 }]]
      set bottom [tcl::mathfunc::min {*}[lmap { x0 y0 x1 y1 } $cuts { set y0 }]]
      set right [tcl::mathfunc::max {*}[lmap { x0 y0 x1 y1 } $cuts { set x1 }]]
      set top [tcl::mathfunc::max {*}[lmap { x0 y0 x1 y1 } $cuts { set y1 }]]
      lappend pads [list [expr { $x + $left - $cap }] [expr { $y + $bottom - $cap }] \
        [expr { $x + $right + $cap }] [expr { $y + $top + $cap }]]
    }
  }
  foreach pad $pads {
    odb::dbSBox_create $swire $m2 {*}$pad STRIPE
    incr capped
  }
}
utl::info FLW 154 "$capped rail cut arrays given M2 end caps"

# V5 arrays in the via stacks
# the kit's generate rule for V5 keeps routing vias to one cut, so every rail
# and macro stack reached M6 through a single V5 cut, seven times the
# resistance of the V4 and V6 arrays beside it. Each single cut becomes a row
# of cuts 82 nm apart (the deck asks 33 nm between cuts), as many as the M5
# landing of the stack holds with 11 nm of enclosure at its ends, and an odd
# number, so that the middle cut stays where the single one stood.
set tech [ord::get_db_tech]
set v5 [$tech findLayer V5]
set m5 [$tech findLayer M5]
set v5_pitch 82
set widened 0
foreach net {VDD VSS} {
  set landing_width [dict create]
  set singles {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] || [$box getBlockVia] == "NULL" } {
        continue
      }
      set via [$box getBlockVia]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      if { $bottom eq "M4" && $top eq "M5" } {
        foreach shape [$via getBoxes] {
          if { [$shape getTechLayer] eq $m5 } {
            dict set landing_width [$box getViaXY] [expr { [$shape xMax] - [$shape xMin] }]
          }
        }
      } elseif { $bottom eq "M5" && $top eq "M6" && [$via hasParams] } {
        set params [$via getViaParams]
        if { [$params getNumCutRows] == 1 && [$params getNumCutCols] == 1 } {
          lappend singles [list $swire $box $via]
        }
      }
    }
  }

  foreach single $singles {
    lassign $single swire box via
    set centre [$box getViaXY]
    if { ![dict exists $landing_width $centre] } {
      continue
    }
    set params [$via getViaParams]
    set cut_width [$params getXCutSize]
    set reach [expr { [dict get $landing_width $centre] / 2 - [$params getXBottomEnclosure] - $cut_width / 2 }]
    set side [expr { int(floor(double($reach) / $v5_pitch)) }]
    if { $side < 1 } {
      continue
    }
    set columns [expr { 2 * $side + 1 }]
    set name "[$via getName]_row$columns"
    set row [$block findVia $name]
    if { $row == "NULL" } {
      set row [odb::dbVia_create $block $name]
      $params setXCutSpacing [expr { $v5_pitch - $cut_width }]
      $params setNumCutCols $columns
      $row setViaParams $params
    }
    lassign $centre x y
    odb::dbSBox_create $swire $row $x $y STRIPE
    odb::dbSBox_destroy $box
    incr widened
  }
}
utl::info FLW 156 "$widened single V5 cuts widened to rows"
