# deliberate test bug: 201 buffers join the ECO slice, which takes its added cells past the
# specification's budget of 200 whatever the patch adds
read_db build/aggregation_slice/signoff/eco/final.odb
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
lassign [[lindex [$block getInsts] 0] getLocation] x y
for {set index 0} {$index < 201} {incr index} {
  set inst [odb::dbInst_create $block $master eco_fault_buffer_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
write_db build/aggregation_slice/signoff/eco/final.odb
