# hold repair by class of endpoint
# The platform bars the kit's hold cells with every xp cell, so stock hold
# repair stacks BUFx2. Here each class of endpoint gets its own margin and
# cells. SRAM input pins take an HB4xp67 where they lack more than an HB1
# gives and an HB1xp67 elsewhere, and port input registers an HB1, or a BUFx2
# where an HB1 would cost the path's setup. The other ends go to stock hold
# repair with HB1 free, then with the stock cells for what is left. Setup
# repair and sizing keep the stock cell set.

set ::hold_repair_options {}
if { [info exists ::env(HOLD_TOOL_TCL)] } {
  source $::env(HOLD_TOOL_TCL)
}

if { [info commands stock_repair_timing_helper] eq "" } {
  rename repair_timing_helper stock_repair_timing_helper
}

proc hold_cell_names { } {
  return [lmap name $::env(HOLD_CELLS) { string cat $name _ASAP7_75t_R }]
}

proc free_hold_cell { name } {
  if { ![string match HB* $name] } {
    bar_hold_cells
    return
  }
  foreach cell [hold_cell_names] {
    if { $cell eq $name } {
      unset_dont_use [get_lib_cells */$cell]
    } else {
      set_dont_use [get_lib_cells */$cell]
    }
  }
}

proc bar_hold_cells { } {
  set_dont_use [get_lib_cells [lmap cell [hold_cell_names] { string cat */ $cell }]]
}

# hold cells at the pins of one class
# Each failing pin gets the first cell of the list that gives no more than
# it lacks (HB4 only where it lacks over HOLD_HB4_SHORTFALL) and leaves its
# setup reserve, one cell for the failing pins of a net. A second round
# mends what the first left.
proc cell_for_pin { cells lack setup } {
  foreach cell $cells {
    if { [string match HB4* $cell] && $lack <= $::env(HOLD_HB4_SHORTFALL) } {
      continue
    }
    if { $setup >= [dict get $::env(HOLD_SETUP_RESERVE) $cell] } {
      return $cell
    }
  }
  return ""
}

# one cell serves the failing pins of a net within a bin of HOLD_GROUP_BIN
# um, and stands at their centre, so that it drives no long wire
proc pin_location { pin } {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}

proc pin_bin { pin } {
  set bin $::env(HOLD_GROUP_BIN)
  return [lmap value [pin_location $pin] { expr { int(floor($value / $bin)) } }]
}

proc pins_centre { pins } {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [pin_location $pin] pin_x pin_y
    set x [expr { $x + $pin_x }]
    set y [expr { $y + $pin_y }]
  }
  return [list [expr { $x / [llength $pins] }] [expr { $y / [llength $pins] }]]
}

proc repair_class_hold { class pins margin cells } {
  set inserted [dict create]
  set skipped 0
  foreach round { 1 2 } {
    set loads [dict create]
    foreach pin $pins {
      set hold [get_property $pin slack_min]
      if { $hold eq "INF" || $hold >= $margin } {
        continue
      }
      set cell [cell_for_pin $cells [expr { $margin - $hold }] [get_property $pin slack_max]]
      if { $cell eq "" } {
        incr skipped
        continue
      }
      dict lappend loads "$cell [get_full_name [get_nets -of_objects $pin]] [pin_bin $pin]" $pin
    }
    dict for { key loaded } $loads {
      lassign $key cell
      set name [string cat $cell _ASAP7_75t_R]
      free_hold_cell $name
      set buffer [insert_buffer -buffer_cell [get_lib_cells */$name] -load_pins $loaded \
        -location [pins_centre $loaded] -buffer_name hold_$class -net_name hold_${class}_net]
      # kept from the sizing of later repairs, which took HB4 back to HB1
      set_dont_touch $buffer
      dict incr inserted $cell
    }
    bar_hold_cells
    update_parasitics
  }
  utl::info FLW 215 "hold cells at $class pins to $margin ps: $inserted, $skipped pins left for lack of setup"
}

# register data pins whose earliest path starts at an input port
proc port_hold_pins { margin } {
  set pins {}
  foreach pin [all_registers -data_pins] {
    set hold [get_property $pin slack_min]
    if { $hold eq "INF" || $hold >= $margin } {
      continue
    }
    set path [find_timing_paths -to $pin -path_delay min]
    if { [get_property [get_property $path startpoint] is_port] } {
      lappend pins $pin
    }
  }
  return $pins
}

proc update_parasitics { } {
  if { [info exists ::hold_on_routes] } {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  } else {
    detailed_placement
    estimate_parasitics -placement
  }
}

proc repair_hold_by_class { margin macro_margin port_margin } {
  set macro_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input"]
  repair_class_hold macro $macro_pins $macro_margin { HB4xp67 HB1xp67 }
  repair_class_hold port [port_hold_pins $port_margin] $port_margin { HB1xp67 BUFx2 }

  free_hold_cell [lindex [hold_cell_names] 0]
  stock_repair_timing_helper -hold -hold_margin $margin {*}$::hold_repair_options
  bar_hold_cells

  # a last pass with the stock cells where an HB1 would break setup; where
  # nothing fails it is left out, since it would pad ends that meet
  if { [sta::time_sta_ui [sta::worst_slack_cmd min]] < $margin } {
    stock_repair_timing_helper -hold -hold_margin $margin {*}$::hold_repair_options
  }
}

# Setup repair also mends failing hold ends, with the stock cells, so hold
# is repaired first. After the tree only failing ends are mended, since the
# routed estimate moves the rest, and ends repaired there to the margin took
# a second cell each after global routing.
proc repair_timing_helper { args } {
  set ::hold_on_routes 1
  repair_hold_by_class $::env(HOLD_SLACK_MARGIN) $::env(HOLD_MACRO_MARGIN) $::env(HOLD_PORT_MARGIN)
  stock_repair_timing_helper -setup
  if { [sta::time_sta_ui [sta::worst_slack_cmd min]] < $::env(HOLD_SLACK_MARGIN) } {
    free_hold_cell [lindex [hold_cell_names] 0]
    stock_repair_timing_helper -hold {*}$::hold_repair_options
    bar_hold_cells
  }
}
