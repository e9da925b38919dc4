# A layout of ECO 2 read from DEF, written as a database or a netlist. DEF
# carries no dont-touch marks, so they are listed from the start database in
# a session of their own and set again.

if { [info exists ::env(ECO_START_DB)] } {
  read_db $::env(ECO_START_DB)
  set block [ord::get_db_block]
  set channel [open $::env(ECO_DONT_TOUCH) w]
  foreach inst [$block getInsts] {
    if { [$inst isDoNotTouch] } {
      puts $channel "inst [$inst getName]"
    }
  }
  foreach net [$block getNets] {
    if { [$net isDoNotTouch] } {
      puts $channel "net [$net getName]"
    }
  }
  close $channel
} else {
  source $::env(ECO_SETTINGS)
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(ECO_DEF)
  set block [ord::get_db_block]

  if { [info exists ::env(ECO_DONT_TOUCH)] } {
    set channel [open $::env(ECO_DONT_TOUCH)]
    set marked 0
    foreach line [split [read $channel] "\n"] {
      lassign $line kind name
      if { $kind eq "inst" } {
        set object [$block findInst $name]
      } elseif { $kind eq "net" } {
        set object [$block findNet $name]
      } else {
        continue
      }
      if { $object == "NULL" } {
        utl::error FLW 202 "$kind $name of the start database is not in [file tail $::env(ECO_DEF)]"
      }
      $object setDoNotTouch 1
      incr marked
    }
    close $channel
    utl::info FLW 203 "$marked dont-touch marks set again"
  }

  if { [info exists ::env(ECO_VERILOG)] } {
    write_verilog $::env(ECO_VERILOG)
  }
  if { [info exists ::env(ECO_DB)] } {
    write_db $::env(ECO_DB)
  }
}
