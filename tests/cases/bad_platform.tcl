#!/usr/bin/env tclsh

lassign $argv good out fault
if {$fault ni {no_pad via_rc}} {
    puts stderr "usage: tclsh tests/cases/bad_platform.tcl CUT_PLATFORM OUT no_pad|via_rc"
    exit 2
}

file delete -force $out
file copy $good $out

proc rewrite {path script} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set lines [apply [list lines $script] $lines]
    file delete $path
    set channel [open $path w]
    puts -nonewline $channel [join $lines \n]
    close $channel
}

switch $fault {
    no_pad {
        # Pad deleted with the metal above M7
        rewrite [file join $out lef asap7_tech_1x_201209.lef] {
            set first [lsearch -exact $lines "LAYER Pad"]
            set last [lsearch -exact $lines "END Pad"]
            return [lreplace $lines $first $last]
        }
    }
    via_rc {
        # a via resistance above M7 left in the RC set-up
        rewrite [file join $out setRC.tcl] {
            set at [lsearch -glob $lines "set_layer_rc -via V6 *"]
            return [linsert $lines [incr at] "set_layer_rc -via V7 -resistance 8.20E-03"]
        }
    }
}
puts "$fault platform written to $out"
