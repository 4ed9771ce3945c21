# the routed ECO slice with 201 buffers more, each reading a net of the slice and driving a net of its
# own, which takes its added cells past the specification's budget of 200 whatever the patch adds
read_db build/aggregation_slice/signoff/eco/final.odb
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set source [$block findNet rst_n]
lassign [[lindex [$block getInsts] 0] getLocation] x y
for {set index 0} {$index < 201} {incr index} {
  set inst [odb::dbInst_create $block $master eco_budget_buffer_$index]
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect [odb::dbNet_create $block eco_budget_net_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
file mkdir build/aggregation_slice/eco_cases
write_db build/aggregation_slice/eco_cases/over_budget.odb
