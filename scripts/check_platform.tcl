#!/usr/bin/env tclsh

set kit [file join $env(FLOW_HOME) platforms asap7]
set cut build/platform/asap7_m7
if {[llength $argv] > 0} { set kit [lindex $argv 0] }
if {[llength $argv] > 1} { set cut [lindex $argv 1] }
set kit [file normalize $kit]
set cut [file normalize $cut]

set above_m7 {M8 M9 V7 V8 V9}
set tech_lef lef/asap7_tech_1x_201209.lef
set rc_rules rcx_patterns.rules
set faults 0

proc fault {message} {
    puts "FAIL $message"
    incr ::faults
}

proc read_lines {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return [split $text \n]
}

proc names_above {text} {
    foreach word [regexp -all -inline {[A-Za-z0-9_]+} $text] {
        if {$word in $::above_m7} { return 1 }
    }
    return 0
}

proc routing_layers {path} {
    set layers {}
    set layer ""
    foreach line [read_lines $path] {
        regexp {^LAYER\s+(\S+)} $line -> layer
        if {[regexp {^\s*TYPE\s+ROUTING} $line] && $layer ne ""} {
            lappend layers $layer
            set layer ""
        }
    }
    return $layers
}

proc files_under {root relative} {
    set found {}
    foreach entry [lsort [glob -nocomplain -directory [file join $root $relative] -tails *]] {
        set path [string trimleft [file join $relative $entry] /]
        if {[file type [file join $root $path]] eq "directory"} {
            lappend found {*}[files_under $root $path]
        } else {
            lappend found $path
        }
    }
    return $found
}

# units of each format: a lef statement, a tcl command, a table of rules
proc lef_units {lines} {
    set units {}
    set unit {}
    set name ""
    foreach line $lines {
        if {$name eq "" && ![regexp {^(?:LAYER|VIA|VIARULE)\s+(\S+)} $line -> name]} {
            lappend units [list $line]
            continue
        }
        lappend unit $line
        if {[regexp {^END\s+(\S+)\s*$} $line -> end] && $end eq $name} {
            lappend units $unit
            set unit {}
            set name ""
        }
    }
    if {$unit ne {}} { lappend units $unit }
    return $units
}

proc tcl_units {lines} {
    set units {}
    set unit {}
    foreach line $lines {
        lappend unit $line
        if {![regexp {\\$} $line]} {
            lappend units $unit
            set unit {}
        }
    }
    if {$unit ne {}} { lappend units $unit }
    return $units
}

proc rule_units {lines} {
    set units {}
    set unit {}
    foreach line $lines {
        set table [regexp {^Metal\s} [lindex $unit 0]]
        if {$unit ne {} && (!$table || [regexp {^(Metal\s|END DensityModel)} $line])} {
            lappend units $unit
            set unit {}
        }
        lappend unit $line
    }
    lappend units $unit
    return $units
}

# kit lines that the cut file must hold, in order
proc expected_lines {format lines level_map} {
    set expected {}
    foreach unit [${format}_units $lines] {
        set first [lindex $unit 0]
        switch $format {
            lef -
            tcl {
                if {[names_above [join $unit \n]]} { continue }
            }
            rule {
                if {[regexp {^LayerCount\s+\d+} $first]} {
                    set unit [list "LayerCount [expr {[dict size $level_map] - 1}]"]
                }
                if {[regexp {^Metal\s} $first]} {
                    set words {}
                    set gone 0
                    foreach word [split $first " "] {
                        if {[string is digit -strict $word]} {
                            if {![dict exists $level_map $word]} {
                                set gone 1
                                break
                            }
                            set word [dict get $level_map $word]
                        }
                        lappend words $word
                    }
                    if {$gone} { continue }
                    lset unit 0 [join $words " "]
                }
            }
        }
        lappend expected {*}$unit
    }
    return $expected
}

foreach root [list $kit $cut] {
    if {![file isdirectory $root]} {
        puts "FAIL no platform at $root"
        exit 1
    }
}

# every kit file is reached, in place or as a cut copy
set kit_files [files_under $kit ""]
set cut_files [files_under $cut ""]
set plain {}
foreach path $cut_files {
    set full [file join $cut $path]
    if {![file exists [file join $kit $path]]} {
        fault "$path is not in the kit"
    } elseif {[file type $full] eq "link"} {
        if {[file normalize [file readlink $full]] ne [file join $kit $path]} {
            fault "$path links to [file readlink $full], not to the kit's own"
        }
    } else {
        lappend plain $path
    }
}
foreach path $kit_files {
    if {![file exists [file join $cut $path]]} { fault "$path of the kit is missing" }
}

# the stack ends at M7, and Pad stays
set kit_layers [routing_layers [file join $kit $tech_lef]]
set cut_layers [routing_layers [file join $cut $tech_lef]]
set wanted {}
foreach layer $kit_layers {
    if {$layer ni $above_m7} { lappend wanted $layer }
}
if {$cut_layers ne $wanted} {
    fault "routing layers are {$cut_layers}, not {$wanted}"
}
set level_map [dict create 0 0]
foreach layer $cut_layers {
    set from [lsearch -exact $kit_layers $layer]
    if {$from >= 0} { dict set level_map [incr from] [expr {[lsearch -exact $cut_layers $layer] + 1}] }
}

# set-up files that the flow reads, cut or not
set setup [list $tech_lef $rc_rules setRC.tcl fastroute.tcl openRoad/make_tracks.tcl]
foreach path $kit_files {
    if {[string match openRoad/pdn/*.tcl $path]} { lappend setup $path }
}
foreach path $setup {
    set lines [read_lines [file join $cut $path]]
    if {$path eq $rc_rules} {
        set top [llength $cut_layers]
        set beyond {}
        foreach line $lines {
            if {[regexp {^LayerCount\s+(\d+)} $line -> count] && $count != $top} {
                fault "$path counts $count layers, the stack has $top"
            }
            if {[regexp {^Metal\s} $line]} {
                foreach word [split $line " "] {
                    if {[string is digit -strict $word] && $word > $top} {
                        lappend beyond $line
                        break
                    }
                }
            }
        }
        if {$beyond ne {}} {
            fault "$path: [llength $beyond] tables name a level above the stack, the first '[lindex $beyond 0]'"
        }
    } else {
        set number 0
        foreach line $lines {
            incr number
            if {[names_above $line]} { fault "$path:$number: $line" }
        }
    }
}

# a cut file is the kit's, less whole units that name a layer above M7
foreach path $plain {
    set format [expr {$path eq $tech_lef ? "lef" : $path eq $rc_rules ? "rule" : "tcl"}]
    set expected [expected_lines $format [read_lines [file join $kit $path]] $level_map]
    set actual [read_lines [file join $cut $path]]
    set length [expr {max([llength $expected], [llength $actual])}]
    for {set index 0} {$index < $length} {incr index} {
        if {[lindex $expected $index] ne [lindex $actual $index]} {
            fault "$path:[expr {$index + 1}]: '[lindex $actual $index]' where the kit gives '[lindex $expected $index]'"
            break
        }
    }
    puts "$path: [llength $actual] lines, as the kit's less [expr {[llength [read_lines [file join $kit $path]]] - [llength $actual]}]"
}

if {$faults > 0} {
    puts "platform check failed: $faults faults in $cut"
    exit 1
}
puts "platform check passed: [llength $plain] files cut, [expr {[llength $cut_files] - [llength $plain]}] reached in place, layers $cut_layers"
