set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
if { $enable_port == "NULL" || [$enable_port getNet] == "NULL" } {
  utl::error FLW 111 "scan_en port missing"
}
set enable_net [$enable_port getNet]

# swap every flop for its scan twin
# odb swaps no masters with different pin counts, so each flop is rebuilt
# under its own name on the same nets
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([0-9]+)(_.*)$} $master_name -> edge drive suffix] } {
    if { [regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master_name] } {
      utl::error FLW 112 "[$inst getName] ($master_name) has no scan twin"
    }
    continue
  }
  set twin [$db findMaster "SDF${edge}x${drive}${suffix}"]
  if { $twin == "NULL" } {
    utl::error FLW 113 "SDF${edge}x${drive}${suffix} not loaded"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && ![$iterm isSpecial] } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach { pin net } $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}

utl::info FLW 114 "$swapped flops swapped for scan flops, SE on [$enable_net getName]"
