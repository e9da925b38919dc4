# hold cells on the routed design
# The global-route estimate parts from sign-off by more than the margins at
# a few ends, so the last misses are mended here on extracted wires: a hold
# cell at each pin under its class's routed margin, fill cleared around it,
# the touched nets routed again.
source $::env(FLOW_DIR)/hold_repair.tcl

define_process_corner -ext_model_index 0 X
proc read_extraction { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}
read_extraction 5_2_hold_start

proc report_hold { label } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::report [format "routed hold %s: worst setup %.1f ps, worst hold %.1f ps" $label $setup $hold]
}
report_hold before

source $::env(FASTROUTE_TCL)

# a round: cells at the pins under their margins, fill cleared, the touched
# nets routed again; a second round takes ends that the new wires moved
proc routed_hold_round { round } {
  global_route -start_incremental

  # pins under their class's margin
  set macro_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input"]
  set classes [list \
    macro $macro_pins $::env(HOLD_ROUTED_MACRO_MARGIN) { HB4xp67 HB1xp67 } \
    other [all_registers -data_pins] $::env(HOLD_ROUTED_MARGIN) { HB1xp67 BUFx2 }]
  set new_insts {}
  set touched_nets {}
  foreach { class pins margin cells } $classes {
    set loads [dict create]
    foreach pin $pins {
      set hold [get_property $pin slack_min]
      if { $hold eq "INF" || $hold >= $margin } {
        continue
      }
      set cell [cell_for_pin $cells [expr { $margin - $hold }] [get_property $pin slack_max]]
      if { $cell eq "" } {
        utl::warn FLW 217 "[get_full_name $pin] under the routed hold margin without setup for a cell"
        continue
      }
      dict lappend loads "$cell [get_full_name [get_nets -of_objects $pin]] [pin_bin $pin]" $pin
    }
    dict for { key loaded } $loads {
      lassign $key cell net
      set name [string cat $cell _ASAP7_75t_R]
      free_hold_cell $name
      set buffer [insert_buffer -buffer_cell [get_lib_cells */$name] -load_pins $loaded \
        -location [pins_centre $loaded] -buffer_name hold_routed -net_name hold_routed_net]
      set_dont_touch $buffer
      set inst [expr { [catch { $buffer getMaster }] ? [sta::sta_to_db_inst $buffer] : $buffer }]
      lappend new_insts $inst
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni { POWER GROUND } } {
          lappend touched_nets [$iterm getNet]
        }
      }
    }
    bar_hold_cells
  }
  utl::info FLW 218 "round $round: [llength $new_insts] hold cells on the routed design"
  if { [llength $new_insts] == 0 } {
    global_route -end_incremental
    return 0
  }

  # fill and decap give way around each new cell's target, which may lie on
  # an SRAM's pin, so the window reaches the rows beside the macro
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clear_x [expr { round($::env(HOLD_ROUTED_CLEARANCE) * $dbu) }]
  set clear_y [expr { 2 * [[[lindex [$block getRows] 0] getSite] getHeight] }]
  foreach inst $new_insts {
    lassign [$inst getLocation] x y
    foreach other [$block getInsts] {
      if { [[$other getMaster] getType] ne "CORE_SPACER" } {
        continue
      }
      set near [$other getBBox]
      if { [$near xMax] > $x - $clear_x && [$near xMin] < $x + $clear_x
           && [$near yMax] > $y - $clear_y && [$near yMin] < $y + $clear_y } {
        odb::dbInst_destroy $other
      }
    }
  }
  set new_names [dict create]
  foreach inst $new_insts {
    $inst setPlacementStatus PLACED
    dict set new_names [$inst getName] 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if { ![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
  filler_placement $::env(FILL_CELLS)
  global_connect

  foreach net [lsort -unique $touched_nets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

  check_antennas
  read_extraction 5_2_hold_round$round
  report_hold "after round $round"
  return [llength $new_insts]
}

for { set round 1 } { $round <= $::env(HOLD_ROUTED_ROUNDS) } { incr round } {
  if { [routed_hold_round $round] == 0 } {
    break
  }
}
