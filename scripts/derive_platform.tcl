#!/usr/bin/env tclsh

set kit [file join $env(FLOW_HOME) platforms asap7]
set out build/platform/asap7_m7
if {[llength $argv] > 0} { set kit [file normalize [lindex $argv 0]] }
if {[llength $argv] > 1} { set out [lindex $argv 1] }

# V7 joins M7 to M8, so it goes with them. Pad is neither a metal nor a via
# of the two, and stays.
set removed {M8 M9 V7 V8 V9}

set tech_lef lef/asap7_tech_1x_201209.lef
set rc_rules rcx_patterns.rules
set tcl_setup [list openRoad/make_tracks.tcl setRC.tcl fastroute.tcl]
foreach path [lsort [glob -directory [file join $kit openRoad pdn] -tails *.tcl]] {
    lappend tcl_setup openRoad/pdn/$path
}

proc read_lines {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return [split $text \n]
}

proc write_lines {path lines} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts -nonewline $channel [join $lines \n]
    close $channel
}

proc names_removed {text} {
    foreach word [regexp -all -inline {[A-Za-z0-9_]+} $text] {
        if {$word in $::removed} { return 1 }
    }
    return 0
}

# technology lef: whole LAYER, VIA and VIARULE statements
proc cut_lef {lines} {
    set kept {}
    set name ""
    foreach line $lines {
        if {$name eq ""} {
            if {[regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
                set statement [list $line]
                set drop [expr {$kind eq "LAYER" && $name in $::removed}]
            } else {
                lappend kept $line
            }
            continue
        }
        lappend statement $line
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer in $::removed} {
            set drop 1
        }
        if {[regexp {^END\s+(\S+)} $line -> end] && $end eq $name} {
            if {!$drop} { lappend kept {*}$statement }
            set name ""
        }
    }
    return $kept
}

# tcl set-up: whole commands, continuation lines included
proc cut_tcl {lines} {
    set kept {}
    set command {}
    foreach line $lines {
        lappend command $line
        if {[regexp {\\$} $line]} { continue }
        if {![names_removed [join $command \n]]} { lappend kept {*}$command }
        set command {}
    }
    return [concat $kept $command]
}

# routing levels of the kit and of the cut stack
set level 0
set cut_level 0
set level_map [dict create 0 0]
set layer ""
foreach line [read_lines [file join $kit $tech_lef]] {
    regexp {^LAYER\s+(\S+)} $line -> layer
    if {[regexp {^\s*TYPE\s+ROUTING} $line] && $layer ne ""} {
        incr level
        if {$layer ni $removed} { dict set level_map $level [incr cut_level] }
        set layer ""
    }
}

# extraction rules: a table goes when it names a removed level. The rules
# number layers by routing level, so Pad moves down from 10 to 8.
proc cut_rules {lines level_map} {
    set kept {}
    set drop 0
    foreach line $lines {
        if {[regexp {^LayerCount\s+\d+} $line]} {
            lappend kept "LayerCount [dict size [dict remove $level_map 0]]"
            continue
        }
        if {[regexp {^END DensityModel} $line]} { set drop 0 }
        if {[regexp {^Metal\s} $line]} {
            set words {}
            set drop 0
            foreach word [split $line " "] {
                if {[string is digit -strict $word]} {
                    if {[dict exists $level_map $word]} {
                        set word [dict get $level_map $word]
                    } else {
                        set drop 1
                    }
                }
                lappend words $word
            }
            set line [join $words " "]
        }
        if {!$drop} { lappend kept $line }
    }
    return $kept
}

# cut files
file delete -force $out
file mkdir $out
set written [dict create]
dict set written $tech_lef [cut_lef [read_lines [file join $kit $tech_lef]]]
dict set written $rc_rules [cut_rules [read_lines [file join $kit $rc_rules]] $level_map]
foreach path $tcl_setup {
    dict set written $path [cut_tcl [read_lines [file join $kit $path]]]
}
dict for {path lines} $written {
    if {$lines eq [read_lines [file join $kit $path]]} {
        dict unset written $path
        continue
    }
    write_lines [file join $out $path] $lines
    puts "cut $path: [expr {[llength [read_lines [file join $kit $path]]] - [llength $lines]}] lines removed"
}

# everything else is reached in place
proc link_tree {kit out relative written} {
    foreach entry [lsort [glob -nocomplain -directory [file join $kit $relative] -tails *]] {
        set path [string trimleft [file join $relative $entry] /]
        if {[dict exists $written $path]} { continue }
        set inside [lsearch -glob [dict keys $written] $path/*]
        if {$inside >= 0} {
            file mkdir [file join $out $path]
            link_tree $kit $out $path $written
        } else {
            file link -symbolic [file join $out $path] [file normalize [file join $kit $path]]
        }
    }
}
link_tree $kit $out "" $written
puts "platform written to $out"
