set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set site ""
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if { $found != "NULL" } {
    set site $found
  }
}
if { $site == "" } {
  utl::error FLW 101 "site $::env(PLACE_SITE) not found"
}
set row_height [expr { double([$site getHeight]) / $dbu }]
set site_width [expr { double([$site getWidth]) / $dbu }]

# cell and macro area
# flops count at the size of their scan twin, because the swap follows right
# after this step and the target holds for the finished floorplan
set cell_area 0.0
set macro_area 0.0
set macro_rows 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    set macro_rows [expr { $macro_rows + int(ceil(double([$master getHeight]) / $dbu / $row_height)) }]
    continue
  }
  if { [regexp {^DFF([HL])QNx([0-9]+)(_.*)$} [$master getName] -> edge drive suffix] } {
    set twin [$db findMaster "SDF${edge}x${drive}${suffix}"]
    if { $twin == "NULL" } {
      utl::error FLW 102 "[$master getName] has no scan twin"
    }
    set master $twin
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr { double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu }]

# core size
# taps are estimated from the core they help to size, as one tap per two
# TAP_DISTANCE in alternate rows and two end caps per row segment, where each
# macro adds a segment to every row it spans, and three rounds settle it
set utilization [expr { $::env(FLOORPLAN_UTILIZATION) / 100.0 }]
set aspect $::env(FLOORPLAN_ASPECT)
set margin $::env(FLOORPLAN_MARGIN)
set taps 0
for { set round 0 } { $round < 3 } { incr round } {
  set core_area [expr { ($cell_area + $macro_area + $taps * $tap_area) / $utilization }]
  set b [expr { 2.0 * $margin * ($aspect + 1.0) }]
  set c [expr { 4.0 * $margin * $margin - $core_area }]
  set die_height [expr { ($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect) }]
  set core_height [expr { $die_height - 2.0 * $margin }]
  set core_width [expr { $aspect * $die_height - 2.0 * $margin }]
  set rows [expr { int(round($core_height / $row_height)) }]
  set taps [expr { $rows * $core_width / (4.0 * $::env(TAP_DISTANCE)) + 2.0 * ($rows + $macro_rows) }]
}

# A fixed core, where one is given, replaces the estimate, so that both speed
# grades keep the outline that the estimate gave the 850 MHz netlist.
if { [info exists ::env(FLOORPLAN_CORE_SIZE)] && $::env(FLOORPLAN_CORE_SIZE) ne "" } {
  lassign $::env(FLOORPLAN_CORE_SIZE) core_width core_height
  set rows [expr { int(round($core_height / $row_height)) }]
}

# snap to rows and sites
set core_height [expr { $rows * $row_height }]
set core_width [expr { round($core_width / $site_width) * $site_width }]
set die_width [expr { $core_width + 2.0 * $margin }]
set die_height [expr { $core_height + 2.0 * $margin }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

utl::report [format "cells %.1f um2 (scan flops), macros %.1f um2, taps about %d (%.1f um2)" \
  $cell_area $macro_area [expr { int($taps) }] [expr { $taps * $tap_area }]]
utl::report [format "die %.3f x %.3f um, core %.3f x %.3f um, %d rows, %.1f%% planned" \
  $die_width $die_height $core_width $core_height $rows \
  [expr { 100.0 * ($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height) }]]
