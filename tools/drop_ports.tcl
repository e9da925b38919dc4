#!/usr/bin/env tclsh

if {[llength $argv] < 4} {
    puts stderr "usage: tclsh tools/drop_ports.tcl NETLIST TOP COPY OUTPUT.."
    exit 2
}
lassign $argv netlist top copy
set ports [lrange $argv 3 end]

set channel [open $netlist]
set text [read $channel]
close $channel

if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text -> header]} {
    error "no module $top in $netlist"
}
set names [lmap name [split [string range $text {*}$header] ,] {string trim $name}]
foreach port $ports {
    set at [lsearch -exact $names $port]
    if {$at < 0} { error "$top has no port $port" }
    set names [lreplace $names $at $at]
}
set text [string replace $text {*}$header [join $names ", "]]

foreach port $ports {
    if {![regsub -line "^(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "\\1wire\\2 $port;" text]} {
        error "no output declaration of $port in $netlist"
    }
}

set channel [open $copy w]
puts -nonewline $channel $text
close $channel
