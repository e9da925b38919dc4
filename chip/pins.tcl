set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set channel $::env(COPY_CHANNEL)
set gap $::env(COPY_GAP)
set master [[ord::get_db] findMaster imola_cqs]
set width [expr { [$master getWidth] / $dbu }]
set die_width [expr { [[$block getDieArea] xMax] / $dbu }]
set middle_left [expr { $channel + $width }]
set middle_right [expr { $middle_left + $gap }]

proc ports_matching { patterns } {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# completions and SQ-head updates at the copies' west edges
set_io_pin_constraint -pin_names [ports_matching {cqs0_cpl_* cqs0_sqh_*}] -region left:*
set_io_pin_constraint -pin_names [ports_matching {cqs1_cpl_* cqs1_sqh_*}] -region right:*

# credits, descriptors, AHB and the clocks in the middle channel, so that
# both copies lie as far from the shared ports
set_io_pin_constraint -pin_names [ports_matching {cqs0_crd_* cqs0_dsc_* ahb_*}] -region top:$middle_left-$middle_right
set_io_pin_constraint -pin_names [ports_matching {cqs1_crd_* cqs1_dsc_* core_* scan_*}] -region bottom:$middle_left-$middle_right
