source [file join [file dirname [info script]] netlist.tcl]

lassign $argv mode good bad
if { $mode ni { swap cut } || $bad eq "" } {
  puts stderr "usage: tclsh break_chain.tcl swap|cut GOOD.v BAD.v"
  exit 1
}
set statements [read_statements $good]
set instances [index_instances $statements]

# scan flops by the net on their scan input
set by_scan_input {}
dict for { name entry } $instances {
  lassign $entry position master - pins
  if { [string match SDF* $master] && [dict exists $pins SI] } {
    dict set by_scan_input [dict get $pins SI] $name
  }
}

# three flops in a row, each scan input on the previous output itself
set found {}
dict for { name entry } $instances {
  lassign $entry position master - pins
  if { ![string match SDF* $master] } {
    continue
  }
  set second [lookup $by_scan_input [dict get $pins QN]]
  if { $second eq "" } {
    continue
  }
  set third [lookup $by_scan_input [dict get [lindex [dict get $instances $second] 3] QN]]
  if { $third ne "" } {
    set found [list $name $second $third]
    break
  }
}
if { [llength $found] == 0 } {
  puts stderr "no three flops in a row in $good"
  exit 1
}
lassign $found first second third
lassign [dict get $instances $second] second_position - - second_pins
lassign [dict get $instances $third] third_position - - third_pins

# a swap leaves the second flop on a loop of its own and the chain one
# flop shorter, and a cut leaves its scan input open
if { $mode eq "swap" } {
  lset statements $second_position [set_pin [lindex $statements $second_position] SI [dict get $third_pins SI]]
  lset statements $third_position [set_pin [lindex $statements $third_position] SI [dict get $second_pins SI]]
  puts "scan inputs of $second and $third swapped"
} else {
  lset statements $second_position [regsub {\.SI\s*\([^()]*\)} [lindex $statements $second_position] ".SI()"]
  puts "scan input of $second cut"
}
write_statements $bad $statements
