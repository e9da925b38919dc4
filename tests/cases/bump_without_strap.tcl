foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_IN)
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]

# no VDD strap on M7 in the west 40 um of the core
set limit [expr { [[$block getCoreArea] xMin] + 40000 }]
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if { ![$box isVia] && [$box getTechLayer] == $m7 && [$box xMax] < $limit } {
      odb::dbSBox_destroy $box
    }
  }
}
write_def $::env(CASE_OUT)
