source $::env(ECO_SETTINGS)
read_db $::env(ECO_START_DB)
set db [ord::get_db]
set block [ord::get_db_block]

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_sdc $::env(ECO_SDC)
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]

set report [open $::env(ECO_REPORT) w]
proc note { text } {
  puts $::report "eco1: $text"
  puts "eco1: $text"
}

proc stop { text } {
  note "FAIL $text"
  close $::report
  error $text
}

# start cells by plain name, brackets unescaped
set start_insts {}
set by_name [dict create]
foreach inst [$block getInsts] {
  lappend start_insts $inst
  set name [string map {\\ ""} [$inst getName]]
  if { [string match "u_capsule.held_more\\\[*" $name] || [string match "u_capsule.g_entry\\\[*" $name] } {
    regsub {\$_.*$} $name "" name
    dict set by_name $name $inst
  }
}

proc register { name } {
  if { ![dict exists $::by_name $name] } {
    stop "no register $name in the start database"
  }
  set inst [dict get $::by_name $name]
  if { [$inst findITerm QN] eq "NULL" } {
    stop "register $name has no QN pin"
  }
  return $inst
}

proc is_repeater { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match "INVx*" $master] || [string match "BUFx*" $master] }]
}

proc is_register { inst } {
  set master [$inst getMaster]
  return [expr { [$master isSequential] || [$master isBlock] }]
}

# registers and ports that a cell output reaches through logic
proc endpoints { inst } {
  set ends {}
  set frontier [list $inst]
  set seen [dict create]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if { ![$iterm isOutputSignal] || $net eq "NULL" } {
          continue
        }
        foreach load [$net getITerms] {
          if { ![$load isInputSignal] } {
            continue
          }
          set load_inst [$load getInst]
          set key [$load_inst getName]
          if { [dict exists $seen $key] } {
            continue
          }
          dict set seen $key 1
          if { [is_register $load_inst] } {
            lappend ends [string map {\\ ""} $key]
          } else {
            lappend next $load_inst
          }
        }
        foreach bterm [$net getBTerms] {
          lappend ends "port [$bterm getName]"
        }
      }
    }
    set frontier $next
  }
  return $ends
}

# input pins fed by a net, through buffers and inverters, each with the
# number of inversions on the way
proc loads_through_repeaters { net inversions } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_repeater $inst] && ![is_register $inst] } {
      set out [[$inst findITerm Y] getNet]
      set step [expr { [string match "INVx*" [[$inst getMaster] getName]] ? 1 : 0 }]
      lappend loads {*}[loads_through_repeaters $out [expr { $inversions + $step }]]
    } else {
      lappend loads [list $iterm $inversions]
    }
  }
  return $loads
}

proc new_cell { master_name name } {
  set master [$::db findMaster $master_name]
  if { $master eq "NULL" } {
    stop "no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::new_insts $inst
  return $inst
}

proc new_net { name } {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  lappend ::touched_nets $net
  return $net
}

proc connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  $iterm connect $net
  if { [lsearch -exact $::touched_nets $net] < 0 } {
    lappend ::touched_nets $net
  }
}

# the mean position of the pins that a new cell joins
proc pins_centre { iterms } {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    incr y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set count [llength $iterms]
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

# timing of the paths to be changed, from the start database's own wires
define_process_corner -ext_model_index 0 X
set work [file dirname $::env(ECO_REPORT)]

proc extract { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::work/$name.spef
  read_spef $::work/$name.spef
}

extract eco1_start

proc slack_through { pins kind corner } {
  set ends [find_timing_paths -through $pins -path_delay $kind -corner $corner -group_path_count 1]
  if { [llength $ends] == 0 } {
    stop "no $kind path through [llength $pins] pins at $corner"
  }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}

proc sta_pins { iterms } {
  set pins {}
  foreach iterm $iterms {
    lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  return $pins
}

# routing as the flow set it up
source $::env(FASTROUTE_TCL)
set_routing_layers -clock $::env(CTS_TRUNK_LAYERS)
if { [info exists ::env(ROUTE_TOOL_TCL)] } {
  source $::env(ROUTE_TOOL_TCL)
}
global_route -start_incremental

# the gating, slot by slot
set new_insts {}
set touched_nets {}
set targets [dict create]
set status_bits {}
for { set bit 17 } { $bit <= 31 } { incr bit } {
  lappend status_bits [expr { 64 + $bit }]
}

for { set slot 0 } { $slot < 4 } { incr slot } {
  set more [register "u_capsule.held_more\[$slot\]"]
  set more_qn [[$more findITerm QN] getNet]

  # the select's pins that carry this slot's bit to the banks' status stage
  set select_pins {}
  foreach load [loads_through_repeaters $more_qn 1] {
    lassign $load iterm inversions
    if { [is_register [$iterm getInst]] } {
      continue
    }
    set ends [endpoints [$iterm getInst]]
    set to_banks [lsearch -all -inline -glob $ends "u_bank\\\[*\\\].sts_stage_arg\\\[0\\\]*"]
    if { [llength $to_banks] == 0 } {
      continue
    }
    if { [llength $to_banks] != [llength $ends] } {
      stop "slot $slot: [[$iterm getInst] getName] feeds the status stage and [expr { [llength $ends] - [llength $to_banks] }] other registers"
    }
    lappend select_pins [list $iterm $inversions]
  }
  if { [llength $select_pins] == 0 } {
    stop "slot $slot: no pin of the status-slot select found"
  }
  set pins [sta_pins [lmap pin $select_pins { lindex $pin 0 }]]
  note "slot $slot before: setup [slack_through $pins max slow] ps slow, hold [slack_through $pins min fast] ps fast"

  # status zero: every QN of the field's registers high
  set field_qn {}
  set field_pins {}
  foreach bit $status_bits {
    set data [register "u_capsule.g_entry\[$slot\].data\[$bit\]"]
    lappend field_qn [[$data findITerm QN] getNet]
    lappend field_pins [$data findITerm QN]
  }
  set group_nets {}
  set group_cells {}
  for { set group 0 } { $group < 3 } { incr group } {
    set cell [new_cell AND5x1_ASAP7_75t_R "eco1_slot${slot}_field${group}"]
    set net [new_net "eco1_slot${slot}_field${group}_zero"]
    foreach pin {A B C D E} qn [lrange $field_qn [expr { 5 * $group }] [expr { 5 * $group + 4 }]] {
      connect $cell $pin $qn
    }
    connect $cell Y $net
    dict set targets $cell [pins_centre [lrange $field_pins [expr { 5 * $group }] [expr { 5 * $group + 4 }]]]
    lappend group_nets $net
    lappend group_cells $cell
  }
  # the field's reduction, beside its registers, in the polarity that the
  # select reads: zero for a true bit, fault for an inverted one
  set reduced [dict create]
  foreach {kind master} {zero AND3x2_ASAP7_75t_R fault NAND3x2_ASAP7_75t_R} {
    set needed 0
    foreach pin $select_pins {
      if { [lindex $pin 1] % 2 == ($kind eq "fault") } {
        set needed 1
      }
    }
    if { !$needed } {
      continue
    }
    set cell [new_cell $master "eco1_slot${slot}_field_$kind"]
    set net [new_net "eco1_slot${slot}_status_$kind"]
    foreach pin {A B C} group_net $group_nets {
      connect $cell $pin $group_net
    }
    connect $cell Y $net
    dict set targets $cell [pins_centre $field_pins]
    dict set reduced $kind $net
  }

  # the gate, once for each net and polarity that the select reads
  set by_net [dict create]
  foreach pin $select_pins {
    lassign $pin iterm inversions
    dict lappend by_net "[[$iterm getNet] getName] [expr { $inversions % 2 }]" $iterm
  }
  set index 0
  dict for {key iterms} $by_net {
    lassign $key net_name inverted
    set source [$block findNet $net_name]
    set gated [new_net "eco1_slot${slot}_offer${index}_more"]
    if { !$inverted } {
      set gate [new_cell AND2x2_ASAP7_75t_R "eco1_slot${slot}_offer${index}"]
      connect $gate B [dict get $reduced zero]
    } else {
      set gate [new_cell OR2x2_ASAP7_75t_R "eco1_slot${slot}_offer${index}"]
      connect $gate B [dict get $reduced fault]
    }
    connect $gate A $source
    connect $gate Y $gated
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $gated
      note "slot $slot: [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] moved from $net_name to [$gated getName]"
    }
    if { [lsearch -exact $touched_nets $source] < 0 } {
      lappend touched_nets $source
    }
    dict set targets $gate [pins_centre $iterms]
    incr index
  }
}

note "cells added: [llength $new_insts], nets touched: [llength $touched_nets]"

# each new cell goes beside the pins it joins; fill and decap around that
# spot give way, in a window that widens from 12 sites until they free twice
# the cell's width, since a crowded spot leaves the legalizer short
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set clear_y $row_height
set removed 0
dict for {inst centre} $targets {
  lassign $centre x y
  set master [$inst getMaster]
  set x [expr { $x - [$master getWidth] / 2 }]
  set y [expr { $y - [$master getHeight] / 2 }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set freed 0
  foreach sites { 12 24 48 96 } {
    set clear_x [expr { $sites * $site_width }]
    foreach other [$block getInsts] {
      if { [[$other getMaster] getType] ne "CORE_SPACER" } {
        continue
      }
      set box [$other getBBox]
      if { [$box xMax] > $x - $clear_x && [$box xMin] < $x + [$master getWidth] + $clear_x
           && [$box yMax] > $y - $clear_y && [$box yMin] < $y + [$master getHeight] + $clear_y } {
        incr freed [$box dx]
        odb::dbInst_destroy $other
        incr removed
      }
    }
    if { $freed >= 2 * [$master getWidth] } {
      break
    }
  }
}
foreach inst $new_insts {
  if { ![dict exists $targets $inst] } {
    stop "no place for [$inst getName]"
  }
}
note "fill and decap cells removed: $removed"

# only the new cells may move
set held {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $new_insts $inst] >= 0 } {
    continue
  }
  set status [$inst getPlacementStatus]
  if { $status eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
  set centre [dict get $targets $inst]
  set location [$inst getLocation]
  note "placed [$inst getName] [[$inst getMaster] getName] at [expr { [lindex $location 0] / 1000.0 }] [expr { [lindex $location 1] / 1000.0 }] um"
}
check_placement

filler_placement $::env(FILL_CELLS)
global_connect
foreach inst $new_insts {
  foreach supply {VDD VSS} {
    if { [[$inst findITerm $supply] getNet] eq "NULL" } {
      stop "[$inst getName] has no $supply"
    }
  }
}

# the touched nets are routed again from scratch
foreach net $touched_nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
check_antennas

set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  if { [$net getWire] eq "NULL" } {
    incr unrouted
  }
}
if { $unrouted > 0 } {
  stop "$unrouted nets without wires"
}

# the changed paths after the edit, from the new wires
extract eco1_routed
for { set slot 0 } { $slot < 4 } { incr slot } {
  set gates {}
  foreach inst $new_insts {
    if { [string match "eco1_slot${slot}_offer*" [$inst getName]] } {
      lappend gates [$inst findITerm Y]
    }
  }
  set pins [sta_pins $gates]
  set setup [slack_through $pins max slow]
  set hold [slack_through $pins min fast]
  note "slot $slot after: setup $setup ps slow, hold $hold ps fast"
  # nothing is repaired unless the edit breaks a path it made
  if { $setup < 0 || $hold < 0 } {
    stop "slot $slot: a changed path misses, repair needed"
  }
}

write_db $::env(ECO_OUT)
note "written $::env(ECO_OUT)"
close $report
