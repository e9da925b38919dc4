lassign $argv good bad
set channel [open $good]
set text [read $channel]
close $channel

# every logic cell turned to its SLVT twin
set start [string first "\nCOMPONENTS " $text]
set end [string first "\nEND COMPONENTS" $text]
set section [string range $text $start $end]
regsub -all -line {^(\s*-\s+\S+\s+)((?!TAPCELL|FILLER|DECAP)\S+)_ASAP7_75t_(R|L)(\s)} $section {\1\2_ASAP7_75t_SL\4} section
set channel [open $bad w]
puts -nonewline $channel [string replace $text $start $end $section]
close $channel
