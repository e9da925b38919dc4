set block [ord::get_db_block]

# context macro of tile 0 turned to face west
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {u_bank\\?\[0\\?\]} [$inst getName]] } {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

# tick_1us moved to the south edge
set port [$block findBTerm tick_1us]
set pin [lindex [$port getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box dx]
set height [$box dy]
set x [$box xMin]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer $x 0 [expr { $x + $width }] $height
$pin setPlacementStatus PLACED

# a cell pushed into the keep-out of a response buffer
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x128" } {
    set target [[$inst getBBox] xMin]
    set bottom [[$inst getBBox] yMin]
    break
  }
}
foreach inst [$block getInsts] {
  if { [string match NAND2* [[$inst getMaster] getName]] } {
    $inst setLocation [expr { $target - 1000 }] [expr { $bottom + 20000 }]
    break
  }
}

# chain 3 cut at its first flop, which may sit behind a port buffer
set net [[$block findBTerm {scan_in[3]}] getNet]
set first ""
while { $first eq "" } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" } {
      set first $iterm
    } elseif { [$iterm isInputSignal] } {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set net $next
}
$first disconnect

# signal routing allowed on M8
set ::env(MAX_ROUTING_LAYER) M8

# spare group 5 removed
[$block findNet spare_05_low] setDoNotTouch 0
foreach inst [$block getInsts] {
  if { [string match spare_05_* [$inst getName]] } {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}

# one spare input of group 6 left open
foreach inst [$block getInsts] {
  if { [string match spare_06_*NAND2* [$inst getName]] } {
    $inst setDoNotTouch 0
    [[$inst findITerm A] getNet] setDoNotTouch 0
    [$inst findITerm A] disconnect
  }
}
