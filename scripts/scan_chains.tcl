proc stop { message } {
  puts "FAIL scan_chains: $message"
  puts "check_scan_shift: FAIL"
  exit 1
}

foreach name { CHECK_LEFS CHECK_DEF SCAN_CHAINS_SVH } {
  if { ![info exists ::env($name)] } {
    stop "$name is not set"
  }
}
foreach path [concat $::env(CHECK_LEFS) $::env(CHECK_DEF)] {
  if { ![file readable $path] } {
    stop "cannot read $path"
  }
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
if { [catch { read_def $::env(CHECK_DEF) } message] } {
  stop "cannot read $::env(CHECK_DEF) ($message)"
}
set block [ord::get_db_block]

# cells that pass a scan or clock signal on: input A, output Y
proc repeater_inversion { master } {
  if { [regexp {^(BUFx|HB[0-9]x)} $master] } {
    return 0
  }
  if { [regexp {^(INVx|CKINVDCx)} $master] } {
    return 1
  }
  return ""
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    return "NULL"
  }
  return [$iterm getNet]
}

# scan inputs and scan outputs reached from a net through repeaters, each
# with the inversion on its way
proc scan_loads { net } {
  set found {}
  set queue [list $net 0]
  set visited {}
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net inversion]
    if { $net == "NULL" || [dict exists $visited [$net getName]] } {
      continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[[0-9]+\]$} [$bterm getName]] } {
        lappend found [list port [$bterm getName] $inversion]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [string match SDF* $master] && $pin eq "SI" } {
        lappend found [list flop $inst $inversion]
        continue
      }
      set step [repeater_inversion $master]
      if { $step ne "" && $pin eq "A" } {
        lappend queue [output_net $inst Y] [expr { $inversion ^ $step }]
      }
    }
  }
  return $found
}

# clock port of a flop and whether its clock arrives inverted, through
# repeaters and clock gates
proc clock_source { inst } {
  set net [[$inst findITerm CLK] getNet]
  set inversion 0
  for { set depth 0 } { $net != "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list [$bterm getName] $inversion]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    set step [repeater_inversion $master]
    if { $step ne "" } {
      set inversion [expr { $inversion ^ $step }]
      set net [[$source findITerm A] getNet]
    } elseif { [string match ICG* $master] } {
      set net [[$source findITerm CLK] getNet]
    } else {
      break
    }
  }
  return ""
}

# times in quarter cycles: rising edges on whole cycles, falling edges on
# half cycles, scan inputs driven and scan outputs sampled a quarter cycle
# after a rising edge
proc capture_time { time falling } {
  set offset [expr { $falling ? 2 : 0 }]
  return [expr { (($time - $offset) / 4 + 1) * 4 + $offset }]
}

# flops
set scan_flops 0
set other_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDF* $master] } {
    incr scan_flops
  } elseif { [regexp {^(DFF|ASYNC_DFF)} $master] } {
    lappend other_flops [$inst getName]
  }
}

# chains
set chains 0
while { [$block findBTerm "scan_in\[$chains\]"] != "NULL" } {
  incr chains
}
if { $chains == 0 } {
  stop "no scan_in port in $::env(CHECK_DEF)"
}

set failed 0
set chained {}
set longest 0
set table {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inversion 0
  set length 0
  set time 1
  set clock ""
  set last "scan_in\[$chain\]"
  set end ""
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      puts "FAIL scan_chain_$chain: [llength $loads] scan loads after $last"
      break
    }
    lassign [lindex $loads 0] kind object step
    set inversion [expr { $inversion ^ $step }]
    if { $kind eq "port" } {
      set end $object
      break
    }

    set name [$object getName]
    if { [dict exists $chained $name] } {
      puts "FAIL scan_chain_$chain: $name is reached twice"
      break
    }
    dict set chained $name $chain
    incr length
    set source [clock_source $object]
    if { $source eq "" } {
      puts "FAIL scan_chain_$chain: no clock port behind $name"
      break
    }
    lassign $source port clock_inversion
    if { $clock eq "" } {
      set clock $port
    } elseif { $port ne $clock } {
      puts "FAIL scan_chain_$chain: $name is clocked by $port, the chain by $clock"
      break
    }
    set falling [expr { [string match SDFL* [[$object getMaster] getName]] ^ $clock_inversion }]
    set time [capture_time $time $falling]

    # only QN, so every flop inverts
    set inversion [expr { $inversion ^ 1 }]
    set last $name
    set net [output_net $object QN]
  }

  if { $end ne "scan_out\[$chain\]" } {
    if { $end ne "" } {
      puts "FAIL scan_chain_$chain: scan_in\[$chain\] ends at $end"
    }
    incr failed
    continue
  }
  set latency [expr { ($time - 1) / 4 + 1 }]
  set longest [expr { max($longest, $length) }]
  puts "FIGURE scan_chain_${chain}_flops $length"
  puts "NOTE scan_chain_$chain: $clock, $latency cycles, [expr { $inversion ? "inverting" : "not inverting" }]"
  lappend table [list $clock $latency $inversion]
}

set unchained [expr { $scan_flops - [dict size $chained] }]
puts "FIGURE scan_chains $chains"
puts "FIGURE scan_flops $scan_flops"
puts "FIGURE scan_flops_unchained $unchained"
puts "FIGURE flops_without_scan [llength $other_flops]"
puts "FIGURE scan_chain_max_flops $longest"
if { $unchained > 0 } {
  puts "FAIL scan_flops_unchained $unchained"
  incr failed
}
if { [llength $other_flops] > 0 } {
  puts "FAIL flops_without_scan [llength $other_flops] (first [lindex $other_flops 0])"
  incr failed
}
if { $failed > 0 } {
  stop "$failed faults in the chains of $::env(CHECK_DEF)"
}

# chain table for the testbench
set channel [open $::env(SCAN_CHAINS_SVH) w]
puts $channel "// made by scripts/scan_chains.tcl from [file tail $::env(CHECK_DEF)]"
puts $channel "localparam int CHAINS = $chains;"
foreach { field name type } { 0 CHAIN_CLOCK string 1 CHAIN_LATENCY int 2 CHAIN_INVERTS bit } {
  set values {}
  foreach row $table {
    set value [lindex $row $field]
    lappend values [expr { $type eq "string" ? "\"$value\"" : $value }]
  }
  puts $channel "localparam $type $name \[CHAINS\] = '{[join $values {, }]};"
}
close $channel
puts "scan chains traced in [file tail $::env(CHECK_DEF)]"
