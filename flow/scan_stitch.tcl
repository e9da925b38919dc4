set block [ord::get_db_block]
set db [ord::get_db]

# port behind a clock pin, through buffers, inverters and clock gates
proc clock_port { iterm } {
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
      break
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
      break
    }
  }
  return ""
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 141 "port $name missing"
  }
  return [$bterm getNet]
}

# up the west half of a strip and back down its east half, so both chain
# ends lie at the south of the strip
proc strip_order { flops } {
  set by_x [lsort -real -index 1 $flops]
  set half [expr { [llength $by_x] / 2 }]
  set up [lsort -real -index 2 [lrange $by_x 0 [expr { $half - 1 }]]]
  set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $up $down]
}

# scan flops by clock domain
foreach { domain count } $::env(SCAN_CHAINS) {
  set flops($domain) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match SDF* [$master getName]] } {
    continue
  }
  set domain [clock_port [$inst findITerm CLK]]
  if { ![info exists flops($domain)] } {
    utl::error FLW 142 "[$inst getName] is clocked from '$domain', which has no chain"
  }
  lassign [$inst getLocation] x y
  set edge [string index [$master getName] 3]
  set first_stage [string match $::env(SCAN_SYNC_FIRST_STAGE) [string map { \\ "" } [$inst getName]]]
  lappend flops($domain) [list $inst $x $y $edge $first_stage]
}

# chains
set buffer_master [$db findMaster [lindex $::env(SCAN_OUT_BUFFER) 0]]
lassign [lrange $::env(SCAN_OUT_BUFFER) 1 2] buffer_input buffer_output
set enable_net [port_net $block scan_en]
set chain 0

foreach { domain count } $::env(SCAN_CHAINS) {
  set total [llength $flops($domain)]
  set length [expr { ($total + $count - 1) / $count }]
  if { $length > $::env(SCAN_MAX_LENGTH) } {
    utl::error FLW 143 "$total $domain flops need chains of $length, more than $::env(SCAN_MAX_LENGTH)"
  }
  set by_x [lsort -real -index 1 $flops($domain)]

  for { set strip 0 } { $strip < $count } { incr strip } {
    set first [expr { $strip * $total / $count }]
    set last [expr { ($strip + 1) * $total / $count - 1 }]
    set order [strip_order [lrange $by_x $first $last]]

    # falling-edge flops shift after the rising-edge ones, and no chain ends
    # on a synchronizer's first stage
    set order [concat [lsearch -all -inline -index 3 $order H] [lsearch -all -inline -index 3 $order L]]
    set end [expr { [llength $order] - 1 }]
    set k $end
    while { $k >= 0 && [lindex $order $k 4] } {
      incr k -1
    }
    if { $k < 0 } {
      utl::error FLW 144 "chain $chain holds only synchronizer first stages"
    }
    if { $k != $end } {
      set swap [lindex $order $k]
      lset order $k [lindex $order $end]
      lset order $end $swap
    }

    # stitch
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $enable_net
      set previous [[$inst findITerm QN] getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
        [$inst findITerm QN] connect $previous
      }
    }

    # scan output off its tie cell, onto the last flop through a buffer
    set output_net [port_net $block "scan_out\[$chain\]"]
    foreach iterm [$output_net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if { [$other isOutputSignal] && [$other getNet] != "NULL" } {
          set used 1
        }
      }
      if { !$used } {
        odb::dbInst_destroy $tie
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm $buffer_input] connect $previous
    [$buffer findITerm $buffer_output] connect $output_net
    lassign [[lindex $order end 0] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    utl::info FLW 145 "chain $chain: $domain, [llength $order] flops"
    incr chain
  }
}
