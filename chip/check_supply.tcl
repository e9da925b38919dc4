foreach name { CHIP_DB CHIP_RC } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL check_supply: $name is not set"
    exit 1
  }
}
read_db $::env(CHIP_DB)
source $::env(CHIP_RC)
set block [ord::get_db_block]

# stubs of one copy taken away, for the case that must fail
set removed 0
if { [info exists ::env(CHIP_CUT)] && $::env(CHIP_CUT) ne "" } {
  set outline [[$block findInst $::env(CHIP_CUT)] getBBox]
  foreach net { VDD VSS } {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getName] eq "M7"
             && [$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax]
             && [$box yMax] > [$outline yMin] && [$box yMin] < [$outline yMax] } {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  puts "FIGURE supply_stubs_removed $removed"
}

# every copy's supply pins on the grid
set copies 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "imola_cqs" } {
    incr copies
    foreach net { VDD VSS } {
      if { [[$inst findITerm $net] getNet] eq "NULL" } {
        puts "FAIL check_supply: [$inst getName]/$net is not connected"
        exit 1
      }
    }
  }
}
if { $copies != 2 } {
  puts "FAIL check_supply: $copies copies found, 2 expected"
  exit 1
}
foreach net { VDD VSS } {
  check_power_grid -net $net -dont_require_terminals
}
puts "ok check_supply: both copies' supply pins on the grid of VDD and VSS"
