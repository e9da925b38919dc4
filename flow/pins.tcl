set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set core [$block getCoreArea]

set sides {
  left   {cpl_* sqh_*}
  right  {dsc_* crd_*}
  top    {ahb_* tick_1us}
  bottom {core_rst_n scan_*}
}

# free edges
# west and east pins take the band between the bank rows, north and south
# pins the central gap of their row, each 2 um clear of the macros
set band_bottom [$core yMin]
set band_top [$core yMax]
set center [expr { ([$core xMin] + [$core xMax]) / 2 }]
foreach row {top bottom} {
  set gap_left($row) [$core xMin]
  set gap_right($row) [$core xMax]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [$master getName] eq "fakeram_256x128" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMax] >= [$core yMax] - [$master getHeight] / 4 } {
    set row top
    set band_top [expr { min($band_top, [$box yMin]) }]
  } else {
    set row bottom
    set band_bottom [expr { max($band_bottom, [$box yMax]) }]
  }
  if { [$box xMax] <= $center } {
    set gap_left($row) [expr { max($gap_left($row), [$box xMax]) }]
  } else {
    set gap_right($row) [expr { min($gap_right($row), [$box xMin]) }]
  }
}

proc span { low high dbu } {
  set clear [expr { round(2.0 * $dbu) }]
  return [format "%.3f-%.3f" [expr { ($low + $clear) / $dbu }] [expr { ($high - $clear) / $dbu }]]
}
set region(left) [span $band_bottom $band_top $dbu]
set region(right) $region(left)
set region(top) [span $gap_left(top) $gap_right(top) $dbu]
set region(bottom) [span $gap_left(bottom) $gap_right(bottom) $dbu]

# committed positions
# With PIN_POSITIONS naming a list (scripts/write_pin_positions.tcl), every
# signal pin is fixed at its listed position, the same at both speed grades.
# Without it, core_clk goes to mid-edge and the pin placer chooses positions
# inside the side regions above, from this grade's placement; that is how
# the list was first made.
if { [info exists ::env(PIN_POSITIONS)] && $::env(PIN_POSITIONS) ne "" } {
  set listed {}
  set in [open $::env(PIN_POSITIONS)]
  while { [gets $in line] >= 0 } {
    if { [string match "#*" $line] || [string trim $line] eq "" } {
      continue
    }
    if { [llength $line] != 6 } {
      utl::error FLW 133 "pin list: unparsed line '$line'"
    }
    lassign $line name layer x y width height
    if { [$block findBTerm $name] eq "NULL" } {
      utl::error FLW 134 "pin list: no port $name"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list $width $height] -force_to_die_boundary
    lappend listed $name
  }
  close $in
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] ni {POWER GROUND} && $name ni $listed } {
      utl::error FLW 135 "pin list: port $name has no position"
    }
  }
  utl::info FLW 136 "[llength $listed] pins placed from $::env(PIN_POSITIONS)"
  return
}

# clock at mid-edge
set layer [[[ord::get_db] getTech] findLayer $::env(IO_PLACER_V)]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
set x [expr { $origin + round(double($center - $origin) / $step) * $step }]
set width [expr { [$layer getWidth] / $dbu }]
place_pin -pin_name core_clk -layer $::env(IO_PLACER_V) \
  -location [list [expr { $x / $dbu }] 0] -pin_size [list $width [expr { 4 * $width }]] \
  -force_to_die_boundary

# sides
set placed {core_clk}
foreach { side patterns } $sides {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
      }
    }
  }
  utl::info FLW 131 "[llength $names] pins on $side $region($side)"
  set_io_pin_constraint -pin_names $names -region $side:$region($side)
  lappend placed {*}$names
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] ni {POWER GROUND} && $name ni $placed } {
    utl::error FLW 132 "port $name has no side"
  }
}
