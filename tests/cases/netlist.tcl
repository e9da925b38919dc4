# statements are split on semicolons and joined again, so that every
# statement that is not changed is written back as it was read
proc read_statements { path } {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return [split $text ";"]
}

proc write_statements { path statements } {
  set channel [open $path w]
  puts -nonewline $channel [join $statements ";"]
  close $channel
}

proc net_name { text } {
  return [string trim $text]
}

# master, name and pins of an instance statement, or nothing
proc parse_instance { statement } {
  if { ![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$} $statement -> master name body] } {
    return {}
  }
  if { $master in { module input output inout wire assign } } {
    return {}
  }
  set pins {}
  foreach { - pin net } [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(([^()]*)\)} $body] {
    dict set pins $pin [net_name $net]
  }
  return [list $master $name $pins]
}

proc set_pin { statement pin net } {
  if { [string index $net 0] eq "\\" } {
    append net " "
  }
  set net [string map { & \\& \\ \\\\ } $net]
  if { [regsub "\\.$pin\\s*\\(\[^()\]*\\)" $statement ".$pin\($net\)" statement] != 1 } {
    error "no pin $pin in [string range [string trim $statement] 0 80]"
  }
  return $statement
}

# index of every instance statement by name
proc index_instances { statements } {
  set index {}
  set position 0
  foreach statement $statements {
    set instance [parse_instance $statement]
    if { [llength $instance] > 0 } {
      dict set index [lindex $instance 1] [list $position {*}$instance]
    }
    incr position
  }
  return $index
}

proc lookup { dictionary key } {
  if { [dict exists $dictionary $key] } {
    return [dict get $dictionary $key]
  }
  return ""
}
