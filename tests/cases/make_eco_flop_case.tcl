foreach name {CASE_DB FLOP_DB} {
  if {![info exists ::env($name)]} { error "usage: CASE_DB=GOOD.odb FLOP_DB=BAD.odb openroad -exit -no_init [info script]" }
}
read_db $::env(CASE_DB)

# One LVT scan flop becomes its SLVT twin, which the kit update bans.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L"} { continue }
  $inst swapMaster [[ord::get_db] findMaster SDFHx1_ASAP7_75t_SL]
  puts "[$inst getName] swapped to SDFHx1_ASAP7_75t_SL"
  write_db $::env(FLOP_DB)
  exit 0
}
error "no SDFHx1_ASAP7_75t_L instance in $::env(CASE_DB)"
