proc stop { message } {
  puts "FAIL check_vt: $message"
  exit 1
}

proc statements_of_def { text } {
  if { ![regexp {\nEND DESIGN\s*$} $text] } {
    stop "the DEF does not end with END DESIGN"
  }
  set start [string first "\nCOMPONENTS " $text]
  set end [string first "\nEND COMPONENTS" $text]
  if { $start < 0 || $end < $start } {
    stop "no complete COMPONENTS section"
  }
  set section [string range $text [expr { $start + 1 }] [expr { $end - 1 }]]
  set statements [split $section ";"]
  if { ![regexp {^COMPONENTS\s+([0-9]+)\s*$} [lindex $statements 0] -> declared] } {
    stop "unreadable COMPONENTS header"
  }
  set found {}
  foreach statement [lrange $statements 1 end] {
    if { [string trim $statement] eq "" } {
      continue
    }
    if { ![regexp {^\s*-\s+(\S+)\s+(\S+)(\s+\+.*)?\s*$} $statement -> name master] } {
      stop "unparsed component: [string range [string trim $statement] 0 80]"
    }
    lappend found $master
  }
  if { [llength $found] != $declared } {
    stop "COMPONENTS declares $declared, found [llength $found]"
  }
  return $found
}

# flat netlist only
proc statements_of_netlist { text } {
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {//[^\n]*} $text " " text
  if { [regexp -all {(^|\s)module\s} $text] != 1 || ![regsub {\sendmodule\s*$} $text " " text] } {
    stop "not one flat module with its endmodule"
  }
  set found {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if { $statement eq "" || [regexp {^(module|input|output|inout|wire|assign|supply0|supply1)\s} $statement] } {
      continue
    }
    if { ![regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $statement -> master name] } {
      stop "unparsed statement: [string range $statement 0 80]"
    }
    lappend found $master
  }
  return $found
}

if { [llength $argv] != 1 } {
  stop "usage: tclsh check_vt.tcl LAYOUT.def|NETLIST.v"
}
set path [lindex $argv 0]
if { ![file readable $path] } {
  stop "cannot read $path"
}
set channel [open $path]
set text [read $channel]
close $channel

switch -glob -- $path {
  *.def { set masters [statements_of_def $text] }
  *.v { set masters [statements_of_netlist $text] }
  default { stop "$path is neither .def nor .v" }
}

# count by flavour
foreach flavour { RVT LVT SLVT SRAM } {
  set count($flavour) 0
}
set physical 0
set macros 0
foreach master $masters {
  if { ![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> suffix] } {
    incr macros
    continue
  }
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
    incr physical
    continue
  }
  incr count([dict get { R RVT L LVT SL SLVT SRAM SRAM } $suffix])
}
set cells [expr { $count(RVT) + $count(LVT) + $count(SLVT) + $count(SRAM) }]
if { $cells == 0 } {
  stop "no standard cells in $path"
}
set share [expr { 100.0 * $count(SLVT) / $cells }]

puts "FIGURE vt_cells $cells"
foreach flavour { SLVT LVT RVT SRAM } {
  puts "FIGURE vt_[string tolower $flavour]_cells $count($flavour)"
}
puts "FIGURE vt_tap_fill_decap $physical"
puts "NOTE counted: every standard cell but TAPCELL*, FILLER* and DECAP*"
puts "FIGURE vt_macros $macros"
puts [format "FIGURE slvt_pct %.2f" $share]

set limit 35.0
set verdict [expr { $share <= $limit ? "PASS" : "FAIL" }]
puts [format "%s slvt_pct %.2f (limit %.0f)" $verdict $share $limit]
puts "check_vt [file tail $path]: $verdict"
exit [expr { $verdict eq "PASS" ? 0 : 1 }]
