foreach name {CASE_DB CROWDED_DB} {
  if {![info exists ::env($name)]} { error "usage: CASE_DB=GOOD.odb CROWDED_DB=BAD.odb openroad -exit -no_init [info script]" }
}
read_db $::env(CASE_DB)
set block [ord::get_db_block]

# 3,000 um2 of extra buffers, placed at the core's origin, take utilization
# about nine points over the plan.
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
set count [expr {int(ceil(3000.0 / $area))}]
set core [$block getCoreArea]
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $block $master case_crowd_$index]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "$count buffers added"
write_db $::env(CROWDED_DB)
