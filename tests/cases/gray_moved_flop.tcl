# A Gray bus that the gray check must reject: the first synchronizer stage of bit 3 of the
# lane 2 write pointer is moved to the east edge, and its D input comes through twelve hold
# buffers, as a careless hold repair might leave it.
read_db $::env(IN)
set block [ord::get_db_block]

set flop [$block findInst {u_eb2.u_wr_sync.stage1_q\[3\]$_DFF_P_}]
if {$flop eq "NULL"} { error "synchronizer flop of lane 2 bit 3 not found" }
set core [$block getCoreArea]
lassign [$flop getLocation] x y
set x [expr {[$core xMax] - 10000}]
$flop setLocation $x $y

set d [$flop findITerm D]
set net [$d getNet]
$d disconnect
set buffer_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
for {set k 0} {$k < 12} {incr k} {
  set buffer [odb::dbInst_create $block $buffer_master gray_case_delay$k]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block gray_case_delay_net$k]
  [$buffer findITerm Y] connect $net
}
$d connect $net
write_db $::env(OUT)
