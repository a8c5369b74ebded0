# A clock tree that the clock-tree check must reject: the lane 1 read pointer synchronizer
# flop of bit 0 takes its clock through eight hold buffers, late against every other leaf.
read_db $::env(IN)
set block [ord::get_db_block]

set flop [$block findInst {u_eb1.u_rd_sync.stage1_q\[0\]$_DFF_P_}]
if {$flop eq "NULL"} { error "lane 1 synchronizer flop not found" }
lassign [$flop getLocation] x y

set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set buffer_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
for {set k 0} {$k < 8} {incr k} {
  set buffer [odb::dbInst_create $block $buffer_master clock_case_delay$k]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clock_case_delay_net$k]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
write_db $::env(OUT)
