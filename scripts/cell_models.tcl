if { [llength $argv] < 2 } {
  puts stderr "usage: tclsh cell_models.tcl OUT.v KIT_MODEL.v..."
  exit 1
}
set models [lassign $argv out]

set primitives {}
set modules {}
# modules and primitives of each file
foreach path $models {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set block {}
  foreach line $lines {
    if { [regexp {^(primitive|module)\s} $line] } {
      set block [list $line]
    } elseif { [llength $block] > 0 } {
      lappend block $line
    }
    if { [regexp {^endprimitive} $line] && [llength $block] > 0 } {
      regexp {^primitive\s+(\w+)} [lindex $block 0] -> name
      if { ![dict exists $primitives $name] } {
        dict set primitives $name [join $block "\n"]
      }
      set block {}
    } elseif { [regexp {^endmodule} $line] && [llength $block] > 0 } {
      if { [regexp {^module\s+\w+_ASAP7_75t_R\M} [lindex $block 0]] } {
        lappend modules [join $block "\n"]
      }
      set block {}
    }
  }
}
if { [llength $modules] == 0 } {
  puts stderr "no cell modules in $models"
  exit 1
}

# The kit has models of its RVT cells only. The LVT and SLVT cells are
# written as copies of them under their own names, and the primitives,
# which every model file of the kit defines again, once.
set channel [open $out.new w]
puts $channel "`timescale 1ns/10ps"
dict for { name block } $primitives {
  puts $channel "\n$block"
}
foreach suffix { R L SL } {
  foreach block $modules {
    regsub {^module\s+(\w+)_ASAP7_75t_R\M} $block "module \\1_ASAP7_75t_$suffix" block
    puts $channel "\n$block"
  }
}
close $channel
file rename -force $out.new $out
puts "[llength $modules] cells in each of RVT, LVT and SLVT, [dict size $primitives] primitives"
