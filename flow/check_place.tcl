set failures 0

proc verdict { item value pass } {
  global failures
  if { !$pass } {
    incr failures
  }
  puts [format "%-4s %-32s %s" [expr { $pass ? "ok" : "FAIL" }] $item $value]
}

# design, libraries and constraints
source $::env(CHECK_SETTINGS)
read_db $::env(CHECK_DESIGN)
if { [info exists ::env(CHECK_CASE)] } {
  source $::env(CHECK_CASE)
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# The make rule fails on any warning of this reading, so that a name that
# matches nothing stops the flow rather than scroll past.
puts "constraints: begin"
read_sdc $::env(CHECK_SDC)
puts "constraints: end"

# unconstrained endpoints, unclocked registers and loops, listed if any
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops]
verdict "constrained endpoints" [expr { $clean ? "all" : "some unconstrained, listed above" }] $clean

# macros: placed, fixed, inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr { [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] }]
  set on_grid [expr { [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 }]
  if { [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" || !$inside || !$on_grid } {
    incr illegal
    puts "  illegal macro [$inst getName] [$inst getPlacementStatus] inside $inside grid $on_grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if { [$first getId] >= [$second getId] } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      incr illegal
      puts "  overlapping macros [$first getName] [$second getName]"
    }
  }
}
verdict "illegal macros" "$illegal of [llength $macros]" [expr { $illegal == 0 && [llength $macros] == 18 }]

# supplies: every supply pin on a supply net, and each net one grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ne "POWER" && $type ne "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      incr open_pins
      if { $open_pins <= 10 } {
        puts "  unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
verdict "unconnected supply pins" $open_pins [expr { $open_pins == 0 }]
foreach net {VDD VSS} {
  set status [catch { check_power_grid -net $net } message]
  verdict "grid $net in one piece" [expr { $status == 0 ? "connected" : $message }] [expr { $status == 0 }]
}

puts "check_place: $failures failed"
exit [expr { $failures == 0 ? 0 : 1 }]
