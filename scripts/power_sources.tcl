proc stop { message } {
  puts "FAIL power_sources: $message"
  exit 1
}

proc load_layout { } {
  foreach name { CHECK_LEFS CHECK_DEF SOURCES_TOML } {
    if { ![info exists ::env($name)] || $::env($name) eq "" } {
      stop "$name is not set"
    }
  }
  foreach path [concat $::env(CHECK_LEFS) $::env(CHECK_DEF)] {
    if { ![file readable $path] } {
      stop "cannot read $path"
    }
  }
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  if { [catch { read_def $::env(CHECK_DEF) } message] } {
    stop "cannot read $::env(CHECK_DEF) ($message)"
  }
}

proc um { value } {
  return [format %.3f [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]]
}

proc run { } {
  load_layout
  set block [ord::get_db_block]
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set core [$block getCoreArea]
  if { [$core dx] <= 0 || [$core dy] <= 0 } {
    stop "core area is empty (no rows?)"
  }
  set centre_y [expr { ([$core yMin] + [$core yMax]) / 2.0 }]

  # macro rows
  # the outer bump rows are centred on the bank macro rows at the north and
  # south core edges, and the rows between are spread evenly at 40 um or less
  foreach side { south north } {
    set sum($side) 0.0
    set count($side) 0
  }
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] || ![string match u_bank* [string map { \\ "" } [$inst getName]]] } {
      continue
    }
    set box [$inst getBBox]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    set side [expr { $y < $centre_y ? "south" : "north" }]
    set sum($side) [expr { $sum($side) + $y }]
    incr count($side)
  }
  foreach side { south north } {
    if { $count($side) == 0 } {
      stop "no bank macros in the $side half of the core"
    }
    set row($side) [expr { $sum($side) / $count($side) }]
  }

  set pitch [expr { 40.0 * $dbu }]
  set pad [expr { 16.0 * $dbu }]
  set step [expr { 4.0 * $dbu }]
  set rows [expr { int(ceil(($row(north) - $row(south)) / $pitch - 1e-6)) }]
  set row_pitch [expr { ($row(north) - $row(south)) / $rows }]
  set columns [expr { int(ceil([$core dx] / $pitch - 1e-6)) }]
  set column_pitch [expr { double([$core dx]) / $columns }]

  # M7 straps by net
  foreach net { VDD VSS } {
    set straps($net) {}
    set db_net [$block findNet $net]
    if { $db_net == "NULL" } {
      stop "no net $net"
    }
    foreach swire [$db_net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box getWireShapeType] ne "DRCFILL" } {
          lappend straps($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if { [llength $straps($net)] == 0 } {
      stop "$net has no M7 straps"
    }
  }

  # bumps
  # a VDD and a VSS bump share each cell of a row, in an order that turns
  # from row to row, and each 16 um pad feeds its own net's straps beneath
  # it at points about 4 um apart
  foreach net { VDD VSS } {
    set points($net) {}
    set bumps($net) 0
  }
  for { set r 0 } { $r <= $rows } { incr r } {
    set y [expr { $row(south) + $r * $row_pitch }]
    for { set c 0 } { $c < $columns } { incr c } {
      foreach net { VDD VSS } quarter [expr { $r % 2 == 0 ? {1 3} : {3 1} }] {
        set x [expr { [$core xMin] + ($c + $quarter / 4.0) * $column_pitch }]
        set pad_x0 [expr { $x - $pad / 2.0 }]
        set pad_x1 [expr { $x + $pad / 2.0 }]
        set pad_y0 [expr { $y - $pad / 2.0 }]
        set pad_y1 [expr { $y + $pad / 2.0 }]
        set fed 0
        foreach strap $straps($net) {
          lassign $strap x0 y0 x1 y1
          set low_x [expr { max($x0, $pad_x0) }]
          set high_x [expr { min($x1, $pad_x1) }]
          set low_y [expr { max($y0, $pad_y0) }]
          set high_y [expr { min($y1, $pad_y1) }]
          if { $high_x <= $low_x || $high_y <= $low_y } {
            continue
          }
          set upright [expr { $y1 - $y0 > $x1 - $x0 }]
          set length [expr { $upright ? $high_y - $low_y : $high_x - $low_x }]
          set pieces [expr { max(1, int(round($length / $step))) }]
          for { set k 0 } { $k < $pieces } { incr k } {
            set along [expr { ($k + 0.5) * $length / $pieces }]
            if { $upright } {
              lappend points($net) [list [um [expr { ($low_x + $high_x) / 2.0 }]] [um [expr { $low_y + $along }]]]
            } else {
              lappend points($net) [list [um [expr { $low_x + $along }]] [um [expr { ($low_y + $high_y) / 2.0 }]]]
            }
          }
          incr fed
        }
        if { $fed == 0 } {
          stop "the $net bump at ([um $x], [um $y]) lands on no $net strap"
        }
        incr bumps($net)
      }
    }
  }

  puts "FIGURE bump_rows [expr { $rows + 1 }]"
  puts "FIGURE bump_columns $columns"
  puts "FIGURE bump_row_pitch_um [um $row_pitch]"
  puts "FIGURE bump_column_pitch_um [um $column_pitch]"
  foreach net { VDD VSS } {
    puts "FIGURE bumps_$net $bumps($net)"
    puts "FIGURE source_points_$net [llength $points($net)]"
  }

  set layout $::env(CHECK_DEF)
  if { [string first [pwd]/ $layout] == 0 } {
    set layout [string range $layout [string length [pwd]/] end]
  }
  set text "# generated by scripts/power_sources.tcl from $layout\n"
  append text "# $bumps(VDD) VDD and $bumps(VSS) VSS bumps with 16 um pads, fed at points on the M7 straps beneath\n"
  append text "\[power\]\n"
  foreach net { VDD VSS } {
    append text "sources.$net = \[\n"
    foreach point $points($net) {
      append text "  \[\"M7\", [join $point {, }]\],\n"
    }
    append text "\]\n"
  }
  set channel [open $::env(SOURCES_TOML).new w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $::env(SOURCES_TOML).new $::env(SOURCES_TOML)
}

if { [catch { run } message] } {
  stop $message
}
puts "power_sources: wrote $::env(SOURCES_TOML)"
