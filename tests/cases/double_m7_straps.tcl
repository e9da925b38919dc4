foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_IN)
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]

# a second strap 1.5 um east of every M7 strap, on the same net
foreach net { VDD VSS } {
  set swire [lindex [[$block findNet $net] getSWires] 0]
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if { ![$box isVia] && [$box getTechLayer] == $m7 && [$box getWireShapeType] eq "STRIPE" } {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    odb::dbSBox_create $swire $m7 [expr { $x0 + 1500 }] $y0 [expr { $x1 + 1500 }] $y1 STRIPE
  }
}
write_def $::env(CASE_OUT)
