proc stop { message } {
  puts "FAIL check_grid: $message"
  exit 1
}

proc load_layout { } {
  foreach name { CHECK_LEFS CHECK_DEF } {
    if { ![info exists ::env($name)] } {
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

# a track is taken where a minimum-width wire on it would break the spacing
# to the shape, so a 0.544 um strap takes 11 tracks and a 0.16 um trunk wire
# with 0.096 um spacing takes 5
proc take_tracks { usage_name layer x0 y0 x1 y1 spacing } {
  upvar 1 $usage_name usage
  global core tracks
  set half_width [expr { [$layer getWidth] / 2 }]
  if { [$layer getDirection] eq "HORIZONTAL" } {
    lassign [list $y0 $y1 $x0 $x1 [$core xMin] [$core xMax]] low high start end first last
  } else {
    lassign [list $x0 $x1 $y0 $y1 [$core yMin] [$core yMax]] low high start end first last
  }
  set start [expr { max($start, $first) }]
  set end [expr { min($end, $last) }]
  if { $end <= $start } {
    return
  }
  set reach [expr { $spacing + $half_width }]
  foreach track $tracks([$layer getName]) {
    if { $track > $low - $reach && $track < $high + $reach } {
      lappend usage($track) [list $start $end]
    }
  }
}

proc share { usage_name layer } {
  upvar 1 $usage_name usage
  global core tracks
  set span [expr { [$layer getDirection] eq "HORIZONTAL" ? [$core dx] : [$core dy] }]
  set taken 0.0
  foreach track [array names usage] {
    set reached -1
    foreach interval [lsort -integer -index 0 $usage($track)] {
      lassign $interval start end
      if { $end > $reached } {
        set taken [expr { $taken + $end - max($start, $reached) }]
        set reached $end
      }
    }
  }
  return [expr { 100.0 * $taken / ([llength $tracks([$layer getName])] * double($span)) }]
}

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

# clock tree nets
proc clock_nets { block port } {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    stop "no net on port $port"
  }
  set found {}
  set pending [list [$bterm getNet]]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    if { [dict exists $found [$net getName]] } {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set gate [expr { [string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK" }]
      if { !$gate && ![is_repeater $master] } {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [dict values $found]
}

proc run_checks { } {
  global core tracks
  set limits { M6 15.0 M7 25.0 }
  set clock_port core_clk

  load_layout
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set core [$block getCoreArea]
  if { [$core dx] <= 0 || [$core dy] <= 0 } {
    stop "core area is empty (no rows?)"
  }

  # tracks over the core
  foreach { name limit } $limits {
    set layer [$tech findLayer $name]
    if { $layer == "NULL" } {
      stop "no layer $name"
    }
    set grid [$block findTrackGrid $layer]
    if { $grid == "NULL" } {
      stop "no tracks on $name"
    }
    if { [$layer getDirection] eq "HORIZONTAL" } {
      set all [$grid getGridY]
      lassign [list [$core yMin] [$core yMax]] low high
    } else {
      set all [$grid getGridX]
      lassign [list [$core xMin] [$core xMax]] low high
    }
    set tracks($name) {}
    foreach track $all {
      if { $track >= $low && $track <= $high } {
        lappend tracks($name) $track
      }
    }
    if { [llength $tracks($name)] == 0 } {
      stop "no $name tracks over the core"
    }
    puts "FIGURE grid_[string tolower $name]_tracks [llength $tracks($name)]"
  }

  # supply straps
  # vias and the DRCFILL patches on their landings belong to the via stacks
  # and are left out
  set supplies 0
  foreach net [$block getNets] {
    if { [$net getSigType] ni { POWER GROUND } } {
      continue
    }
    incr supplies
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [$box getWireShapeType] eq "DRCFILL" } {
          continue
        }
        set layer [$box getTechLayer]
        set name [$layer getName]
        if { ![dict exists $limits $name] } {
          continue
        }
        set width [expr { min([$box getDX], [$box getDY]) }]
        set length [expr { max([$box getDX], [$box getDY]) }]
        take_tracks grid_$name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [$layer getSpacing $width $length]
        dict incr widths($name) [format %.3f [expr { $width / $dbu }]]
      }
    }
  }
  if { $supplies == 0 } {
    stop "no supply nets in $::env(CHECK_DEF)"
  }

  set failed 0
  foreach { name limit } $limits {
    if { ![info exists widths($name)] } {
      stop "no $name supply shapes in $::env(CHECK_DEF)"
    }
    set value [share grid_$name [$tech findLayer $name]]
    puts [format "FIGURE grid_%s_pct %.2f" [string tolower $name] $value]
    puts "NOTE $name supply shape widths in um, with counts: $widths($name)"
    puts [format "%s grid_%s_pct %.2f (limit %.0f)" [expr { $value <= $limit ? "PASS" : "FAIL" }] \
      [string tolower $name] $value $limit]
    incr failed [expr { $value > $limit }]
  }

  # clock trunk
  # the trunk is the part of the core_clk tree that has a non-default rule,
  # reported apart from the grid and with no limit of its own
  set m6 [$tech findLayer M6]
  set trunk_nets 0
  set trunk_length 0
  foreach net [clock_nets $block $clock_port] {
    set rule [$net getNonDefaultRule]
    if { $rule == "NULL" } {
      continue
    }
    incr trunk_nets
    set layer_rule [$rule getLayerRule $m6]
    set shapes {}
    if { [$net getWire] != "NULL" } {
      set paths [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set path_shape [odb::dbWirePathShape]
      $paths begin [$net getWire]
      while { [$paths getNextPath $path] } {
        while { [$paths getNextShape $path_shape] } {
          set shape [$path_shape cget -shape]
          if { ![$shape isVia] && [$shape getTechLayer] == $m6 } {
            lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [$box getTechLayer] == $m6 } {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach corners $shapes {
      lassign $corners x0 y0 x1 y1
      set width [expr { min($x1 - $x0, $y1 - $y0) }]
      set length [expr { max($x1 - $x0, $y1 - $y0) }]
      if { $layer_rule != "NULL" } {
        set spacing [expr { max([$layer_rule getSpacing], [$m6 getSpacing $width $length]) }]
      } else {
        set spacing [$m6 getSpacing $width $length]
      }
      take_tracks trunk_M6 $m6 $x0 $y0 $x1 $y1 $spacing
      incr trunk_length $length
    }
  }
  puts "FIGURE clock_trunk_nets $trunk_nets"
  if { $trunk_nets == 0 } {
    if { [info exists ::env(CHECK_NO_TREE)] && $::env(CHECK_NO_TREE) } {
      puts "NOTE no clock trunk in this layout, so its tracks are not reported"
      return $failed
    }
    puts "FAIL clock_trunk_m6_pct: no net of the $clock_port tree has a non-default rule"
    return [incr failed]
  }
  set trunk [expr { [array size trunk_M6] > 0 ? [share trunk_M6 $m6] : 0.0 }]
  puts [format "FIGURE clock_trunk_m6_length_um %.1f" [expr { $trunk_length / $dbu }]]
  puts [format "FIGURE clock_trunk_m6_pct %.2f" $trunk]
  foreach track [array names trunk_M6] {
    lappend grid_M6($track) {*}$trunk_M6($track)
  }
  puts [format "FIGURE grid_and_trunk_m6_pct %.2f" [share grid_M6 $m6]]
  puts [format "PASS clock_trunk_m6_pct %.2f (reported)" $trunk]
  return $failed
}

if { [catch { run_checks } failed] } {
  stop $failed
}
puts "check_grid [file tail $::env(CHECK_DEF)]: [expr { $failed == 0 ? "PASS" : "FAIL" }]"
exit [expr { $failed == 0 ? 0 : 1 }]
