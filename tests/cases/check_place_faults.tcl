# deliberate faults for the placed-design check
set block [ord::get_db_block]

# one macro moved into the die margin, outside the core
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
    $inst setOrigin 0 0
    $inst setPlacementStatus FIRM
    break
  }
}

# one tap cell taken off VDD
foreach inst [$block getInsts] {
  if { [string match TAPCELL* [[$inst getMaster] getName]] } {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] eq "POWER" } {
        $iterm disconnect
      }
    }
    break
  }
}
