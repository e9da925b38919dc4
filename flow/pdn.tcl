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

set centres [strap_centres M7 $::env(PDN_M7_PAIRS) $core_left $core_right]

# straps onto narrow macros
# a macro crossed by one strap of a net draws its current through that strap
# from M6 straps fed by the next bump column, 10 um or more away. The nearest
# strap of that net outside the macro moves onto its supply stripes, so that
# both nets enter every macro at two places at least.
set half [expr { $width / 2.0 }]
set m7_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M7]]
lassign [$m7_grid getGridPatternX 0] track_origin track_count track_step
set track_origin [expr { $track_origin / $dbu }]
set track_step [expr { $track_step / $dbu }]
set moved 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set left [expr { [$box xMin] / $dbu + 0.048 + $half }]
  set right [expr { [$box xMax] / $dbu - 0.048 - $half }]
  foreach net {VDD VSS} {
    set inside 0
    set nearest -1
    set distance 3.0
    for { set index 0 } { $index < [llength $centres] } { incr index 2 } {
      lassign [lrange $centres $index $index+1] strap_net centre
      if { $strap_net ne $net } {
        continue
      }
      if { $centre >= $left && $centre <= $right } {
        incr inside
      } elseif { $centre < $left && $left - $centre < $distance } {
        set distance [expr { $left - $centre }]
        set nearest [expr { $index + 1 }]
        set target [expr { $track_origin + ceil(($left - $track_origin) / $track_step) * $track_step }]
      } elseif { $centre > $right && $centre - $right < $distance } {
        set distance [expr { $centre - $right }]
        set nearest [expr { $index + 1 }]
        set target [expr { $track_origin + floor(($right - $track_origin) / $track_step) * $track_step }]
      }
    }
    if { $inside >= 2 || $nearest < 0 } {
      continue
    }
    set clear 1
    for { set index 0 } { $index < [llength $centres] } { incr index 2 } {
      set centre [lindex $centres $index+1]
      if { $index + 1 != $nearest && abs($centre - $target) < $width + 1.0 } {
        set clear 0
      }
    }
    if { $clear } {
      lset centres $nearest $target
      incr moved
    }
  }
}
utl::info FLW 155 "$moved M7 straps moved onto macros"

foreach { net centre } $centres {
  add_pdn_stripe -grid core -layer M7 -nets $net -width $width \
    -pitch [expr { $core_right - $core_left }] -offset [format %.3f [expr { $centre - $core_left }]]
}
# cuts 80 nm apart, as in the macro grid below
add_pdn_connect -grid core -layers {M1 M7} -cut_pitch {0.08 0.08}

# macros
# cuts between M6 and M7 stand 80 nm apart, because the generated 34 nm
# breaks the V6 spacing rule of the DRC deck
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M7} -cut_pitch {0.08 0.08}
