lassign $argv good bad
set channel [open $good]
set lines [split [read $channel] "\n"]
close $channel

# the first half of the lines, as a file that a full disk cut short
set channel [open $bad w]
puts $channel [join [lrange $lines 0 [expr { [llength $lines] / 2 }]] "\n"]
close $channel
