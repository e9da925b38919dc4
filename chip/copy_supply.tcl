# Every supply strap of a copy ends 2.15 um inside its outline, under the
# abstract's M7 obstruction. It is extended by an M7 stub of its own width
# down across that margin and the halo to the nearest M6 strap of its net
# in the channel below. The stubs cross the obstruction on purpose. The
# block's GDS holds no other M7 within 40 nm of a strap's column below its
# south end, where at the north end of four VSS straps it holds signal
# wires (chip/check_stub_columns.py).
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set overlap [expr { round(1.0 * $dbu) }]

proc strap_boxes { net layer } {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq $layer } {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# the grid's own M6 to M7 via for a strap of the given width
proc strap_via { net width } {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getBlockVia]
        if { $via != "NULL" && [[$via getBottomLayer] getName] eq "M6" && [[$via getTopLayer] getName] eq "M7"
             && [$box xMax] - [$box xMin] == $width } {
          return $via
        }
      }
    }
  }
  return "NULL"
}

set stubs 0
set vias 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "imola_cqs" } {
    continue
  }
  set outline [$inst getBBox]
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    set net_name [$mterm getName]
    if { $net_name ni {VDD VSS} } {
      continue
    }
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set m6 [strap_boxes $net M6]
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if { [[$geometry getTechLayer] getName] ne "M7" } {
          continue
        }
        set rect [odb::Rect]
        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $rect
        set x0 [$rect xMin]
        set x1 [$rect xMax]
        set target ""
        foreach box $m6 {
          lassign $box left bottom right top
          if { $left > $x0 || $right < $x1 } {
            continue
          }
          if { $top < [$outline yMin] && ($target eq "" || $bottom > [lindex $target 1]) } {
            set target $box
          }
        }
        if { $target eq "" } {
          utl::warn FLW 301 "no $net_name M6 strap for the strap of [$inst getName] at x [expr { $x0 / $dbu }]"
          continue
        }
        lassign $target left bottom right top
        set layer [$geometry getTechLayer]
        odb::dbSBox_create $swire $layer $x0 $bottom $x1 [expr { [$rect yMin] + $overlap }] STRIPE
        incr stubs
        set key "$net_name [expr { $x1 - $x0 }]"
        if { ![info exists vias_by_width($key)] } {
          set vias_by_width($key) [strap_via $net [expr { $x1 - $x0 }]]
        }
        set via $vias_by_width($key)
        if { $via == "NULL" } {
          utl::warn FLW 302 "no M6 to M7 via of width [expr { ($x1 - $x0) / $dbu }] um on $net_name"
          continue
        }
        odb::dbSBox_create $swire $via [expr { ($x0 + $x1) / 2 }] [expr { ($bottom + $top) / 2 }] STRIPE
        incr vias
      }
    }
  }
}
utl::info FLW 303 "$stubs copy strap stubs, $vias with a via onto the channel grid"
