foreach name {CASE_DB SLVT_DB} {
  if {![info exists ::env($name)]} { error "usage: CASE_DB=GOOD.odb SLVT_DB=BAD.odb openroad -exit -no_init [info script]" }
}
read_db $::env(CASE_DB)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Two cells in five move to SLVT, past the 32% limit.
set moved 0
set index 0
foreach instance [[ord::get_db_block] getInsts] {
  set name [[$instance getMaster] getName]
  if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} slvt]} { continue }
  if {[incr index] % 5 >= 2} { continue }
  $instance swapMaster [[ord::get_db] findMaster $slvt]
  incr moved
}
puts "$moved cells moved to SLVT"
write_db $::env(SLVT_DB)
