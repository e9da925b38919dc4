lassign $argv good bad
set channel [open $good]
set text [read $channel]
close $channel

# die 20% taller than the rows need, so it is no longer 1.4:1
if { ![regexp -indices {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text area x0 y0 x1 y1] } {
  error "no DIEAREA in $good"
}
set bottom [string range $text {*}$y0]
set top [string range $text {*}$y1]
set top [expr { $bottom + round(($top - $bottom) * 1.2) }]
set text [string replace $text {*}$y1 $top]
set channel [open $bad w]
puts -nonewline $channel $text
close $channel
