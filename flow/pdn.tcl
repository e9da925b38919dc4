# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap centres of one layer between low and high (um) as net and centre
# pairs, repeating with the bump pitch so that VDD straps centre on the VDD
# bump column and VSS straps, half a strap pitch later, on the VSS bumps,
# while vertical straps sit on routing tracks and horizontal ones on M1
# rails of their own net
proc strap_centres { layer_name pairs low high } {
  set block [ord::get_db_block]
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set pitch $::env(PDN_BUMP_PITCH)

  if { [$layer getDirection] eq "VERTICAL" } {
    lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
    set grid(VDD) [expr { $origin / $dbu }]
    set grid(VSS) $grid(VDD)
    set step [expr { $step / $dbu }]
  } else {
    set rows [lsort -integer -index 1 [lmap row [$block getRows] { list $row [lindex [$row getOrigin] 1] }]]
    set row [lindex $rows 0 0]
    set row_height [expr { [[$row getSite] getHeight] / $dbu }]
    set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
    set pin [lindex [[lindex [[$tap findMTerm VDD] getMPins] 0] getGeometry] 0]
    set vdd_on_top [expr { [$pin yMin] + [$pin yMax] > [$tap getHeight] }]
    set bottom [expr { [lindex [$row getOrigin] 1] / $dbu }]
    if { $vdd_on_top == ([$row getOrient] eq "R0") } {
      set grid(VDD) [expr { $bottom + $row_height }]
      set grid(VSS) $bottom
    } else {
      set grid(VDD) $bottom
      set grid(VSS) [expr { $bottom + $row_height }]
    }
    set step [expr { 2.0 * $row_height }]
  }

  set centres {}
  set first [expr { int(floor(($low - $::env(PDN_VDD_OFFSET)) / $pitch)) }]
  for { set cell $first } { $cell * $pitch < $high } { incr cell } {
    for { set k 0 } { $k < 2 * $pairs } { incr k } {
      set net [expr { $k % 2 == 0 ? "VDD" : "VSS" }]
      set centre [expr { $::env(PDN_VDD_OFFSET) + $cell * $pitch + $k * $pitch / (2.0 * $pairs) }]
      set centre [expr { $grid($net) + round(($centre - $grid($net)) / $step) * $step }]
      if { $centre > $low && $centre < $high } {
        lappend centres $net $centre
      }
    }
  }
  return $centres
}

# core grid
# M6 straps are drawn after this grid by pdn_straps.tcl, because the grid
# generator finds no via stack from a rail to M7 near a parallel M6 strap
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set core_left [expr { [[$block getCoreArea] xMin] / $dbu }]
set core_right [expr { [[$block getCoreArea] xMax] / $dbu }]
set width $::env(PDN_M7_WIDTH)

define_pdn_grid -name core -voltage_domains CORE -pins {M7}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins

set placed {}
foreach { net centre } [strap_centres M7 $::env(PDN_M7_PAIRS) $core_left $core_right] {
  set offset [expr { fmod($centre - $core_left, $::env(PDN_BUMP_PITCH)) }]
  set offset [format %.3f [expr { $offset < 0 ? $offset + $::env(PDN_BUMP_PITCH) : $offset }]]
  if { "$net $offset" ni $placed } {
    add_pdn_stripe -grid core -layer M7 -nets $net -width $width \
      -pitch $::env(PDN_BUMP_PITCH) -offset $offset
    lappend placed "$net $offset"
  }
}
# cuts 80 nm apart, as in the macro grid below
add_pdn_connect -grid core -layers {M1 M7} -cut_pitch {0.08 0.08}

# macros
# cuts between M6 and M7 stand 80 nm apart, because the generated 34 nm
# breaks the V6 spacing rule of the DRC deck
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M7} -cut_pitch {0.08 0.08}
