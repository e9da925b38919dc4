# the second copy is mirrored, so that both east edges face the middle channel
set channel $::env(COPY_CHANNEL)
set gap $::env(COPY_GAP)
set master [[ord::get_db] findMaster imola_cqs]
set dbu [expr { double([[ord::get_db_block] getDbUnitsPerMicron]) }]
set width [expr { [$master getWidth] / $dbu }]

place_macro -macro_name u_cqs0 -location [list $channel $channel] -orientation R0
place_macro -macro_name u_cqs1 -location [list [expr { $channel + $width + $gap }] $channel] -orientation MY
