set failures 0
set checks 0

proc verdict { item value limit pass } {
  global failures checks
  incr checks
  if { !$pass } {
    incr failures
  }
  puts [format "%-4s %-34s %-28s %s" [expr { $pass ? "ok" : "FAIL" }] $item $value $limit]
}

proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc plain { name } {
  return [string map { \\ "" } $name]
}

# port behind a pin, through buffers, inverters and clock gates, or the
# instance where the trace stops
proc source_port { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      return ""
    }
    array unset inputs
    foreach input [[$driver getInst] getITerms] {
      if { [$input isInputSignal] && [$input getNet] != "NULL" } {
        set inputs([[$input getMTerm] getName]) $input
      }
    }
    if { [info exists inputs(CLK)] } {
      set net [$inputs(CLK) getNet]
    } elseif { [array size inputs] == 1 } {
      set net [[lindex [array get inputs] 1] getNet]
    } else {
      return "[plain [[$driver getInst] getName]]"
    }
  }
  return ""
}

# buffers and inverters: one signal input, one signal output
proc is_repeater { inst } {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$mterm getIoType] eq "INPUT" } {
      incr inputs
    } elseif { [$mterm getIoType] eq "OUTPUT" } {
      incr outputs
    }
  }
  return [expr { $inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential] }]
}

# SI pins fed by a net, also behind buffers and inverters
proc scan_loads { net } {
  set loads {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SI" } {
        lappend loads $iterm
      } elseif { [is_repeater $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $loads
}

# ports fed by a net, also behind buffers and inverters
proc port_loads { net } {
  set ports {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [is_repeater $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $ports
}

# side of a macro that holds its signal pins, from the placed pin shapes
proc pin_side { inst } {
  set box [$inst getBBox]
  set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] || [$iterm isOutputSignal] } {
      set pin [$iterm getBBox]
      return [expr { [$pin xMin] + [$pin xMax] < 2 * $centre ? "west" : "east" }]
    }
  }
  return none
}

proc run_checks { } {
  set stage $::env(CHECK_STAGE)
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_width [um [$core dx]]
  set core_height [um [$core dy]]

  # flow settings
  verdict "lowest signal layer" $::env(MIN_ROUTING_LAYER) M2 [expr { $::env(MIN_ROUTING_LAYER) eq "M2" }]
  verdict "highest signal layer" $::env(MAX_ROUTING_LAYER) M7 [expr { $::env(MAX_ROUTING_LAYER) eq "M7" }]
  verdict "utilization setting" "$::env(FLOORPLAN_UTILIZATION) %" "52 %" [expr { $::env(FLOORPLAN_UTILIZATION) == 52 }]
  verdict "aspect setting" $::env(FLOORPLAN_ASPECT) 1.4 [expr { $::env(FLOORPLAN_ASPECT) == 1.4 }]
  verdict "chain length setting" $::env(SCAN_MAX_LENGTH) "at most 600" [expr { $::env(SCAN_MAX_LENGTH) <= 600 }]
  verdict "chains by domain" $::env(SCAN_CHAINS) "core_clk 15 ahb_hclk 1" \
    [expr { $::env(SCAN_CHAINS) eq "core_clk 15 ahb_hclk 1" }]

  # die and utilization
  set aspect [expr { double([$die dx]) / [$die dy] }]
  verdict "die aspect" [format "%.4f (%.2f x %.2f)" $aspect [um [$die dx]] [um [$die dy]]] "1.4 within 1 %" \
    [expr { abs($aspect - 1.4) <= 0.014 }]

  set cell_area 0.0
  set macro_area 0.0
  set macros {}
  set others {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
      lappend macros $inst
    } elseif { ![$master isFiller] } {
      set cell_area [expr { $cell_area + $area }]
      lappend others $inst
    }
  }
  set utilization [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]
  if { $stage eq "floorplan" } {
    verdict "utilization" [format "%.2f %%" $utilization] "52 % within 1" [expr { abs($utilization - 52.0) <= 1.0 }]
  } else {
    verdict "utilization after placement" [format "%.2f %%" $utilization] "reported" 1
  }

  # macros by master and name
  foreach kind { ctx sts rsp } master { fakeram_256x64 fakeram7_256x34 fakeram_256x128 } {
    set found {}
    foreach inst $macros {
      set name [plain [$inst getName]]
      if { [[$inst getMaster] getName] eq $master && [string first u_${kind}_ram $name] >= 0 } {
        lappend found [list [join [lmap index [regexp -all -inline {[0-9]+} $name] { format %04d $index }] .] $inst]
      }
    }
    set group($kind) [lmap entry [lsort -index 0 $found] { lindex $entry 1 }]
  }
  verdict "macros found" "[llength $group(ctx)] + [llength $group(sts)] + [llength $group(rsp)] of [llength $macros]" \
    "8 + 8 + 2 of 18" [expr { [llength $group(ctx)] == 8 && [llength $group(sts)] == 8 &&
      [llength $group(rsp)] == 2 && [llength $macros] == 18 }]
  if { [llength $group(ctx)] != 8 || [llength $group(sts)] != 8 || [llength $group(rsp)] != 2 } {
    return
  }

  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set centre_x [expr { ([$core xMin] + [$core xMax]) / 2.0 }]
  set placed_ok 1
  foreach inst $macros {
    set box [$inst getBBox]
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} ||
         [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
         [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      set placed_ok 0
      puts "     [plain [$inst getName]] [$inst getPlacementStatus] outside the core or not fixed"
    }
  }
  verdict "macros fixed inside the core" [expr { $placed_ok ? "yes" : "no" }] yes $placed_ok

  set overlaps 0
  for { set i 0 } { $i < 18 } { incr i } {
    set first [[lindex $macros $i] getBBox]
    for { set j [expr { $i + 1 }] } { $j < 18 } { incr j } {
      set second [[lindex $macros $j] getBBox]
      if { [$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
           [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax] } {
        incr overlaps
      }
    }
  }
  verdict "macro overlaps" $overlaps 0 [expr { $overlaps == 0 }]

  # bank tiles
  # east of the centre a tile is mirrored, its status macro west, and a row
  # may stand up to one supply stripe pitch of the macros off its core edge
  set stripe_pitch 0.768
  set previous(north) -1
  set previous(south) -1
  for { set tile 0 } { $tile < 8 } { incr tile } {
    set context [lindex $group(ctx) $tile]
    set status [lindex $group(sts) $tile]
    set context_box [$context getBBox]
    set status_box [$status getBBox]
    set row [expr { $tile < 4 ? "north" : "south" }]
    set west_of_centre [expr { [$status_box xMax] < $centre_x }]
    if { $west_of_centre } {
      lassign [list $context $status] west_macro east_macro
    } else {
      lassign [list $status $context] west_macro east_macro
    }
    set channel [um [expr { [[$east_macro getBBox] xMin] - [[$west_macro getBBox] xMax] }]]
    if { $row eq "north" } {
      set gap [expr { max([um [expr { [$core yMax] - [$context_box yMax] }]], [um [expr { [$core yMax] - [$status_box yMax] }]]) }]
    } else {
      set gap [expr { max([um [expr { [$context_box yMin] - [$core yMin] }]], [um [expr { [$status_box yMin] - [$core yMin] }]]) }]
    }
    set pass [expr { [pin_side $west_macro] eq "east" && [pin_side $east_macro] eq "west" &&
      abs($channel - $::env(TILE_CHANNEL)) <= 1.0 && $gap < $stripe_pitch &&
      [[$west_macro getBBox] xMin] > $previous($row) && $west_of_centre == ($tile % 4 < 2) }]
    verdict "tile $tile" [format "%s, channel %.2f, edge %.3f" $row $channel $gap] \
      "pins facing, channel $::env(TILE_CHANNEL)" $pass
    set previous($row) [[$west_macro getBBox] xMin]
  }

  # response buffers
  set west [lindex $group(rsp) 0]
  set east [lindex $group(rsp) 1]
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set seam [um [expr { [$east_box xMin] - [$west_box xMax] }]]
  set offset [um [expr { ([$west_box xMax] + [$east_box xMin]) / 2.0 - $centre_x }]]
  verdict "response buffers" [format "seam %.3f, centre %+.3f" $seam $offset] "back to back, pins W E" \
    [expr { [pin_side $west] eq "west" && [pin_side $east] eq "east" && $seam >= 0 && $seam < 1.0 &&
      abs($offset) < 1.0 && [$west_box yMin] == [$east_box yMin] }]

  # keep-outs
  set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
  set halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]
  set intruders 0
  foreach inst $others {
    set box [$inst getBBox]
    foreach macro $macros {
      set m [$macro getBBox]
      if { [$box xMin] < [$m xMax] + $halo_x && [$m xMin] - $halo_x < [$box xMax] &&
           [$box yMin] < [$m yMax] + $halo_y && [$m yMin] - $halo_y < [$box yMax] } {
        incr intruders
        if { $intruders <= 5 } {
          puts "     [plain [$inst getName]] inside the keep-out of [plain [$macro getName]]"
        }
      }
    }
  }
  verdict "cells in macro keep-outs" $intruders 0 [expr { $intruders == 0 }]

  # grid shares
  # straps only, as the own grid check counts them: the patches that the grid
  # generator adds beside via stacks (DRCFILL) belong to the stacks
  foreach layer_name { M6 M7 } limit { 15.0 25.0 } {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if { [$layer getDirection] eq "HORIZONTAL" } {
      set all [$grid getGridY]
      set low [$core yMin]
      set high [$core yMax]
      set span [$core dx]
    } else {
      set all [$grid getGridX]
      set low [$core xMin]
      set high [$core xMax]
      set span [$core dy]
    }
    set tracks {}
    foreach track $all {
      if { $track >= $low && $track <= $high } {
        lappend tracks $track
      }
    }
    set keepout [expr { round(0.072 * $dbu) + [$layer getWidth] / 2 }]
    set blocked 0.0
    set widths {}
    foreach net { VDD VSS } {
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if { [$box isVia] || [$box getTechLayer] != $layer || [$box getWireShapeType] eq "DRCFILL" } {
            continue
          }
          if { [$layer getDirection] eq "HORIZONTAL" } {
            set low [expr { [$box yMin] - $keepout }]
            set high [expr { [$box yMax] + $keepout }]
            set length [$box dx]
            set width [$box dy]
          } else {
            set low [expr { [$box xMin] - $keepout }]
            set high [expr { [$box xMax] + $keepout }]
            set length [$box dy]
            set width [$box dx]
          }
          dict incr widths [format %.3f [um $width]]
          foreach track $tracks {
            if { $track > $low && $track < $high } {
              set blocked [expr { $blocked + $length }]
            }
          }
        }
      }
    }
    set share [expr { 100.0 * $blocked / ([llength $tracks] * double($span)) }]
    verdict "$layer_name grid share" [format "%.1f %% of %d tracks" $share [llength $tracks]] "at most $limit %" \
      [expr { $share <= $limit && $share > 0 }]
    puts "     shape widths in um, with counts: $widths"
  }

  set above 0
  foreach net { VDD VSS } {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] && [$box getBlockVia] != "NULL" } {
          set layer [[$box getBlockVia] getTopLayer]
        } elseif { [$box isVia] } {
          set layer [[$box getTechVia] getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if { [$layer getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel] } {
          incr above
        }
      }
    }
  }
  verdict "grid shapes above M7" $above 0 [expr { $above == 0 }]

  if { $stage ne "place" } {
    return
  }

  # pin sides
  set sides {
    west  {cpl_* sqh_*}
    east  {dsc_* crd_*}
    north {ahb_* tick_1us}
    south {core_clk core_rst_n scan_*}
  }
  set misplaced 0
  set ports 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    incr ports
    set name [$bterm getName]
    set wanted ""
    foreach { side patterns } $sides {
      foreach pattern $patterns {
        if { [string match $pattern $name] } {
          set wanted $side
        }
      }
    }
    set box [$bterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set distances [list \
      west [expr { $x - [$die xMin] }] east [expr { [$die xMax] - $x }] \
      south [expr { $y - [$die yMin] }] north [expr { [$die yMax] - $y }]]
    set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    if { [$bterm getFirstPinPlacementStatus] eq "NONE" || $side ne $wanted } {
      incr misplaced
      if { $misplaced <= 5 } {
        puts "     $name on $side, wanted '$wanted'"
      }
    }
  }
  verdict "ports on their side" "[expr { $ports - $misplaced }] of $ports" "all" [expr { $misplaced == 0 }]

  # positions of the committed pin list, the same at both speed grades
  if { [info exists ::env(PIN_POSITIONS)] && $::env(PIN_POSITIONS) ne "" } {
    set dbu [$block getDbUnitsPerMicron]
    set listed 0
    set moved 0
    set in [open $::env(PIN_POSITIONS)]
    while { [gets $in line] >= 0 } {
      if { [string match "#*" $line] || [string trim $line] eq "" } {
        continue
      }
      if { [llength $line] != 6 } {
        error "pin list: unparsed line '$line'"
      }
      lassign $line name layer x y width height
      incr listed
      set bterm [$block findBTerm $name]
      set at "missing"
      if { $bterm ne "NULL" && [$bterm getFirstPinPlacementStatus] ne "NONE" } {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set at [format "%s %.4f %.4f %.4f %.4f" [[$box getTechLayer] getName] \
          [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }] \
          [expr { [$box dx] / double($dbu) }] [expr { [$box dy] / double($dbu) }]]
      }
      if { $at ne [format "%s %.4f %.4f %.4f %.4f" $layer $x $y $width $height] } {
        incr moved
        if { $moved <= 5 } {
          puts "     $name at '$at', listed $layer $x $y $width $height"
        }
      }
    }
    close $in
    verdict "ports at listed positions" "[expr { $listed - $moved }] of $listed, $ports ports" "all, every port" \
      [expr { $moved == 0 && $listed == $ports }]
  }

  set clock [$block findBTerm core_clk]
  set box [$clock getBBox]
  set offset [um [expr { ([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0 }]]
  verdict "core_clk at mid south edge" [format "%+.3f um" $offset] "within 1 um" [expr { abs($offset) <= 1.0 }]

  # scan flops and chains
  set plain_flops 0
  set scan_flops {}
  foreach inst $others {
    set name [[$inst getMaster] getName]
    if { [string match SDF* $name] } {
      lappend scan_flops $inst
    } elseif { [regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $name] } {
      incr plain_flops
    }
  }
  verdict "flops without scan" $plain_flops 0 [expr { $plain_flops == 0 }]

  set enable_faults 0
  foreach inst $scan_flops {
    if { [source_port [$inst findITerm SE]] ne "scan_en" } {
      incr enable_faults
    }
  }
  verdict "SE pins on scan_en" "[expr { [llength $scan_flops] - $enable_faults }] of [llength $scan_flops]" "all" \
    [expr { $enable_faults == 0 }]

  # scan_en tree: buffers and inverters only, feeding SE pins only
  set pending [list [[$block findBTerm scan_en] getNet]]
  set tree_cells 0
  set foreign {}
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_repeater $inst] } {
        incr tree_cells
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      } elseif { [[$iterm getMTerm] getName] ne "SE" } {
        lappend foreign "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
      }
    }
  }
  verdict "scan_en tree" "$tree_cells buffers, [llength $foreign] other loads" "own tree" \
    [expr { $tree_cells > 0 && [llength $foreign] == 0 }]
  foreach load [lrange $foreign 0 4] {
    puts "     scan_en reaches $load"
  }

  set chain 0
  set on_chain 0
  foreach { domain count } $::env(SCAN_CHAINS) {
    for { set k 0 } { $k < $count } { incr k } {
      set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
      set length 0
      set domains {}
      set problem ""
      set last ""
      while { 1 } {
        set loads [scan_loads $net]
        if { [llength $loads] != 1 } {
          if { [llength $loads] > 1 } {
            set problem "branches after [expr { $last eq "" ? "scan_in" : [plain [$last getName]] }]"
          }
          break
        }
        set last [[lindex $loads 0] getInst]
        if { [incr length] > 100000 } {
          set problem "loops"
          break
        }
        dict incr domains [source_port [$last findITerm CLK]]
        set net [[$last findITerm QN] getNet]
      }
      set outputs [expr { $last eq "" ? {} : [port_loads $net] }]
      if { $problem eq "" && "scan_out\[$chain\]" ni $outputs } {
        set problem "ends at '$outputs'"
      }
      if { $problem eq "" && [string match $::env(SCAN_SYNC_FIRST_STAGE) [plain [$last getName]]] } {
        set problem "ends on [plain [$last getName]]"
      }
      if { $problem eq "" && [dict keys $domains] ne [list $domain] } {
        set problem "domains [dict keys $domains]"
      }
      if { $problem eq "" && $length > $::env(SCAN_MAX_LENGTH) } {
        set problem "too long"
      }
      verdict "chain $chain" "$length flops, $domain" "one domain, at most $::env(SCAN_MAX_LENGTH)" [expr { $problem eq "" }]
      if { $problem ne "" } {
        puts "     chain $chain $problem"
      }
      incr on_chain $length
      incr chain
    }
  }
  verdict "scan flops on chains" "$on_chain of [llength $scan_flops]" "all" [expr { $on_chain == [llength $scan_flops] }]

  # spare cells
  set spares {}
  foreach inst [$block getInsts] {
    if { [string match spare_* [$inst getName]] } {
      lappend spares $inst
      dict lappend spare_groups [lindex [split [$inst getName] _] 1] $inst
    }
  }
  set group_count [expr { [info exists spare_groups] ? [dict size $spare_groups] : 0 }]
  verdict "spare groups" "$group_count, [llength $spares] cells" "$::env(SPARE_GROUPS)" \
    [expr { $group_count == $::env(SPARE_GROUPS) }]

  set boxes {}
  if { $group_count > 0 } {
    dict for { number cells } $spare_groups {
      set box [[lindex $cells 0] getBBox]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
      foreach inst $cells {
        set box [$inst getBBox]
        set left [expr { min($left, [$box xMin]) }]
        set bottom [expr { min($bottom, [$box yMin]) }]
        set right [expr { max($right, [$box xMax]) }]
        set top [expr { max($top, [$box yMax]) }]
      }
      lappend boxes [list $left $bottom $right $top]
    }
  }
  set farthest 0.0
  set step [expr { round($dbu) }]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set points [list [$box xMin] [$box xMax]]
    for { set x [expr { [$box xMin] + $step / 2 }] } { $x < [$box xMax] } { incr x $step } {
      lappend points $x
    }
    foreach x $points {
      set nearest 1e12
      foreach spare_box $boxes {
        lassign $spare_box left bottom right top
        set nearest [expr { min($nearest, hypot(max($left - $x, 0, $x - $right), max($bottom - $y, 0, $y - $top))) }]
      }
      set farthest [expr { max($farthest, $nearest) }]
    }
  }
  verdict "spare reach" [format "%.2f um" [um $farthest]] "at most $::env(SPARE_MAX_DISTANCE) um" \
    [expr { [um $farthest] <= $::env(SPARE_MAX_DISTANCE) }]

  # spare cells that an ECO used, from its report, are held to their use
  set used {}
  if { [info exists ::env(CHECK_SPARE_USED)] } {
    set channel [open $::env(CHECK_SPARE_USED)]
    set used [split [string trim [read $channel]] "\n"]
    close $channel
    set unloaded 0
    foreach name $used {
      set inst [$block findInst $name]
      set loaded 0
      if { $inst != "NULL" && [string match spare_* $name] } {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if { [$iterm isOutputSignal] && $net != "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
            set loaded 1
          }
        }
      }
      if { !$loaded } {
        incr unloaded
        puts "     $name is listed as used but drives nothing"
      }
    }
    verdict "spare cells used by the ECO" "[llength $used], $unloaded not driving" "every one listed drives a load" \
      [expr { [llength $used] > 0 && $unloaded == 0 }]
  }

  set open_inputs 0
  set loaded_outputs 0
  set loose 0
  foreach inst $spares {
    set master [$inst getMaster]
    if { [$inst getPlacementStatus] ni {FIRM LOCKED} || ![string match *_R [$master getName]] || ![$inst isDoNotTouch] } {
      incr loose
    }
    if { [$inst getName] in $used } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isInputSignal] } {
        set tied 0
        if { $net != "NULL" } {
          foreach driver [$net getITerms] {
            if { [$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]] } {
              set tied 1
            }
          }
        }
        if { !$tied } {
          incr open_inputs
          if { $open_inputs <= 5 } {
            puts "     [$inst getName]/[[$iterm getMTerm] getName] not on a tie-low output"
          }
        }
      } elseif { [$iterm isOutputSignal] && ![string match TIELO* [$master getName]] && $net != "NULL" &&
                 [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
        incr loaded_outputs
        if { $loaded_outputs <= 5 } {
          puts "     [$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
        }
      }
    }
  }
  verdict "spare inputs tied" "$open_inputs open" "all on tie-low, [llength $used] used aside" \
    [expr { $open_inputs == 0 && [llength $spares] > 0 }]
  verdict "spare outputs open" "$loaded_outputs loaded" "none loaded, [llength $used] used aside" [expr { $loaded_outputs == 0 }]
  verdict "spares fixed, RVT, dont-touch" "[expr { [llength $spares] - $loose }] of [llength $spares]" "all" \
    [expr { $loose == 0 }]

  set first_stages 0
  foreach inst $scan_flops {
    if { [string match $::env(SCAN_SYNC_FIRST_STAGE) [plain [$inst getName]]] } {
      incr first_stages
    }
  }
  verdict "synchronizer first stages" $first_stages "found by $::env(SCAN_SYNC_FIRST_STAGE)" [expr { $first_stages > 0 }]
}

# design and settings
source $::env(CHECK_SETTINGS)
if { [file extension $::env(CHECK_DESIGN)] eq ".odb" } {
  read_db $::env(CHECK_DESIGN)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DESIGN)
}
if { [info exists ::env(CHECK_CASE)] } {
  source $::env(CHECK_CASE)
}

if { [catch { run_checks } message] } {
  puts "FAIL check stopped: $message"
  exit 1
}
puts "check_floorplan $::env(CHECK_STAGE): $checks checks, $failures failed"
exit [expr { $failures == 0 ? 0 : 1 }]
