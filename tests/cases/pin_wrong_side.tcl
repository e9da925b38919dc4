lassign $argv good pin bad
set channel [open $good]
set lines [split [read $channel] \n]
close $channel

# the pin's shapes mirrored across the block, so a west pin lands on the east edge
set width ""
set inside 0
set moved 0
set out {}
foreach line $lines {
  regexp {^\s*SIZE\s+(\S+)\s+BY} $line -> width
  if { [regexp {^\s*PIN\s+(\S+)} $line -> name] && $name eq $pin } {
    set inside 1
  } elseif { $inside && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin } {
    set inside 0
  }
  if { $inside && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> head x0 y0 x1 y1] } {
    set line [format "%s%.4f %s %.4f %s ;" $head [expr { $width - $x1 }] $y0 [expr { $width - $x0 }] $y1]
    incr moved
  }
  lappend out $line
}
if { $width eq "" || $moved == 0 } {
  error "no shape of pin $pin in $good"
}

file mkdir [file dirname $bad]
set channel [open $bad w]
puts -nonewline $channel [join $out \n]
close $channel
puts "$pin: $moved shapes moved in $bad"
