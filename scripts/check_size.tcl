proc stop { message } {
  puts "FAIL check_size: $message"
  exit 1
}

proc load_layout { } {
  foreach name { CHECK_LEFS CHECK_DEF } {
    if { ![info exists ::env($name)] } {
      stop "$name is not set"
    }
  }
  foreach path [concat $::env(CHECK_LEFS) $::env(CHECK_DEF)] {
    if { ![file readable $path] } {
      stop "cannot read $path"
    }
  }
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  if { [catch { read_def $::env(CHECK_DEF) } message] } {
    stop "cannot read $::env(CHECK_DEF) ($message)"
  }
}

proc run_checks { } {
  load_layout
  set block [ord::get_db_block]
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  if { [$die dx] <= 0 || [$core dx] <= 0 || [$core dy] <= 0 } {
    stop "die or core area is empty (no rows?)"
  }

  # outline
  set aspect_target 1.4
  set tolerance 0.01
  set failed 0
  foreach { name box } [list die $die core $core] {
    set width [expr { [$box dx] / $dbu }]
    set height [expr { [$box dy] / $dbu }]
    set aspect [expr { $width / $height }]
    puts [format "FIGURE %s_width_um %.3f" $name $width]
    puts [format "FIGURE %s_height_um %.3f" $name $height]
    puts [format "FIGURE %s_aspect %.4f" $name $aspect]
    set pass [expr { abs($aspect / $aspect_target - 1.0) <= $tolerance }]
    puts [format "%s %s_aspect %.4f (limit %.1f within 1 %%)" \
      [expr { $pass ? "PASS" : "FAIL" }] $name $aspect $aspect_target]
    incr failed [expr { !$pass }]
  }

  # utilization
  # fill and decap are both CORE SPACER in this kit and are left out
  set area 0.0
  set instances 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isFiller] } {
      continue
    }
    if { [$inst getPlacementStatus] ni { PLACED FIRM LOCKED COVER } } {
      stop "[$inst getName] is not placed"
    }
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
    incr instances
  }
  if { $instances == 0 } {
    stop "no instances in $::env(CHECK_DEF)"
  }
  set utilization [expr { 100.0 * $area / ([$core dx] * double([$core dy])) }]
  puts "FIGURE size_instances $instances"
  puts [format "FIGURE utilization_pct %.2f" $utilization]
  puts [format "%s utilization_pct %.2f (reported, the 52 %% start is checked at the floorplan)" \
    [expr { $utilization > 0.0 && $utilization < 100.0 ? "PASS" : "FAIL" }] $utilization]
  incr failed [expr { $utilization <= 0.0 || $utilization >= 100.0 }]
  return $failed
}

if { [catch { run_checks } failed] } {
  stop $failed
}
puts "check_size [file tail $::env(CHECK_DEF)]: [expr { $failed == 0 ? "PASS" : "FAIL" }]"
exit [expr { $failed == 0 ? 0 : 1 }]
