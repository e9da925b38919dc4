# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set core_left [expr { [[$block getCoreArea] xMin] / $dbu }]
set master [[ord::get_db] findMaster imola_cqs]
set copy_width [expr { [$master getWidth] / $dbu }]
set channel $::env(COPY_CHANNEL)
set gap $::env(COPY_GAP)

# channel grid
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M5 and M7 straps only in the west, middle and east channels
# An M7 strap above or below a copy would meet the stubs of copy_supply.tcl.
# An M5 strap there ended at the copy's outline beside its M5 signal pins,
# and the router left spacing faults at every pin that it met.
set middle [expr { $channel + $copy_width }]
set east [expr { $middle + $gap + $copy_width }]
foreach { left count } [list 4.0 2 [expr { $middle + 4.0 }] 5 [expr { $east + 4.0 }] 2] {
  add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
    -offset [expr { $left + 2.0 - $core_left }] -number_of_straps [expr { $count + 1 }]
  add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 1.0 -pitch 8.0 \
    -offset [expr { $left - $core_left }] -number_of_straps $count
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
