# Copy a timing model with every value of one timing group of one pin moved
# by a number of ps: tclsh model_arc_shift.tcl IN.lib PIN TIMING_TYPE PS OUT.lib

lassign $argv source pin type shift target
if { $target eq "" } {
  puts stderr "usage: model_arc_shift.tcl IN.lib PIN TIMING_TYPE PS OUT.lib"
  exit 1
}

set channel [open $source]
set lines [split [read $channel] \n]
close $channel

# find the groups by brace depth: the pin, then each timing group in it
set depth 0
set pin_depth -1
set group_start -1
set group_depth -1
set groups {}
set index 0
set opening "pin(\"$pin\") \{"
foreach line $lines {
  if { $pin_depth < 0 && [string trim $line] eq $opening } {
    set pin_depth $depth
  } elseif { $pin_depth >= 0 && $group_start < 0 && [regexp {^\s*timing\(\)\s*\{} $line] } {
    set group_start $index
    set group_depth $depth
  }
  incr depth [expr { [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
  if { $group_start >= 0 && $depth == $group_depth } {
    lappend groups $group_start $index
    set group_start -1
  }
  if { $pin_depth >= 0 && $depth == $pin_depth } {
    break
  }
  incr index
}

set changed 0
foreach { first last } $groups {
  set text [join [lrange $lines $first $last] \n]
  if { ![regexp "timing_type : $type;" $text] } {
    continue
  }
  set table ""
  for { set line $first } { $line <= $last } { incr line } {
    set current [lindex $lines $line]
    regexp {^\s*(\w+)\([^)]*\)\s*\{} $current -> table
    if { ![regexp {^\s*(values\(|")} $current] || [string match *transition $table] } {
      continue
    }
    set moved [regsub -all {(-?[0-9]+(?:\.[0-9]+)?(?:e-?[0-9]+)?)} $current "\[format %.2f \[expr {\\1 + $shift}\]\]" script]
    if { $moved } {
      lset lines $line [subst -nobackslashes -novariables $script]
      incr changed $moved
    }
  }
}
if { $changed == 0 } {
  puts stderr "no $type values on pin $pin in $source"
  exit 1
}

file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "moved $changed values of $type on $pin by $shift ps"
