foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_IN)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# six buffers in front of the clock pin of the first context macro
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match u_bank*u_ctx_ram* [string map { \\ "" } [$inst getName]]] } {
    set macro $inst
    break
  }
}
set pin [$macro findITerm clk]
set net [$pin getNet]
$pin disconnect
lassign [$macro getLocation] x y
for { set k 0 } { $k < 6 } { incr k } {
  set stage [odb::dbInst_create $block $buffer late_clock_buffer_$k]
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  [$stage findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$k]
  [$stage findITerm Y] connect $net
}
$pin connect $net
write_def $::env(CASE_OUT)
