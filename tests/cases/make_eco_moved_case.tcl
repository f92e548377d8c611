foreach name {CASE_DB MOVED_DB} {
  if {![info exists ::env($name)]} { error "usage: CASE_DB=GOOD.odb MOVED_DB=BAD.odb openroad -exit -no_init [info script]" }
}
read_db $::env(CASE_DB)
set block [ord::get_db_block]

# 15% of the instances, fill aside, move one micron east, which leaves 85% in
# place against the ECO's 90%. Macros and taps are locked and stay, so the
# moved cells are spread over the others.
set counted 0
set movable {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { continue }
  incr counted
  if {[$inst getPlacementStatus] eq "PLACED"} { lappend movable $inst }
}
set target [expr {int(ceil(0.15 * $counted))}]
set stride [expr {double([llength $movable]) / $target}]
set step [$block getDbUnitsPerMicron]
for {set index 0} {$index < $target} {incr index} {
  set inst [lindex $movable [expr {int($index * $stride)}]]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $step}] $y
}
puts "$target of $counted instances moved"
write_db $::env(MOVED_DB)
