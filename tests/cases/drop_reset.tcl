source [file join [file dirname [info script]] netlist.tcl]

lassign $argv good bad register reset
if { $bad eq "" } {
  puts stderr "usage: tclsh drop_reset.tcl GOOD.v BAD.v \[REGISTER \[RESET\]\]"
  exit 1
}
if { $register eq "" } {
  set register {*u_capsule.dsc_held$*}
}
if { $reset eq "" } {
  set reset core_rst_n
}
set statements [read_statements $good]
set instances [index_instances $statements]

# drivers and loads of every net
set output_pins { Y QN Q GCLK CON SN H L }
set drivers {}
set loads {}
dict for { name entry } $instances {
  lassign $entry position master - pins
  dict for { pin net } $pins {
    if { $pin in $output_pins } {
      dict set drivers $net $name
    } else {
      dict lappend loads $net [list $name $pin]
    }
  }
}

# the reset net and its copies through buffers and inverters, each with
# the level at which it asserts
set reset_nets [dict create $reset 0]
set queue [list $reset 0]
while { [llength $queue] > 0 } {
  set queue [lassign $queue net level]
  foreach load [lookup $loads $net] {
    lassign $load name pin
    set master [lindex [dict get $instances $name] 1]
    if { $pin ne "A" } {
      continue
    }
    if { [regexp {^(BUFx|HB[0-9]x)} $master] } {
      set next $level
    } elseif { [regexp {^(INVx|CKINVDCx)} $master] } {
      set next [expr { !$level }]
    } else {
      continue
    }
    set output [dict get [lindex [dict get $instances $name] 3] Y]
    if { ![dict exists $reset_nets $output] } {
      dict set reset_nets $output $next
      lappend queue $output $next
    }
  }
}

# the register, then the nearest gate before its data input that takes the
# reset
set matches [lsearch -all -inline -glob [dict keys $instances] $register]
if { [llength $matches] != 1 } {
  puts stderr "[llength $matches] instances match $register"
  exit 1
}
set flop [lindex $matches 0]
set frontier [list [dict get [lindex [dict get $instances $flop] 3] D]]
set target {}
for { set depth 0 } { $depth < 4 && [llength $target] == 0 } { incr depth } {
  set next_frontier {}
  foreach net $frontier {
    set gate [lookup $drivers $net]
    if { $gate eq "" || [dict exists $reset_nets $net] } {
      continue
    }
    lassign [dict get $instances $gate] position master - pins
    if { [string match SDF* $master] } {
      continue
    }
    dict for { pin input } $pins {
      if { $pin in $output_pins } {
        continue
      }
      if { [dict exists $reset_nets $input] } {
        set target [list $gate $position $pin $input]
        break
      }
      lappend next_frontier $input
    }
    if { [llength $target] > 0 } {
      break
    }
  }
  set frontier $next_frontier
}
if { [llength $target] == 0 } {
  puts stderr "no gate within four levels before $flop takes $reset"
  exit 1
}

# the pin is tied to the level at which the reset is released
lassign $target gate position pin net
set level [expr { [dict get $reset_nets $net] ? "1'b0" : "1'b1" }]
lset statements $position [set_pin [lindex $statements $position] $pin $level]
write_statements $bad $statements
puts "$pin of $gate, before $flop, tied to $level instead of $net"
