foreach name {CASE_DB CUT_DB} {
  if {![info exists ::env($name)]} { error "usage: CASE_DB=GOOD.odb CUT_DB=BAD.odb openroad -exit -no_init [info script]" }
}
read_db $::env(CASE_DB)

# The clock pin of the last flop in the database is cut from its net.
set cut ""
foreach instance [[ord::get_db_block] getInsts] {
  set clock [$instance findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { continue }
  set master [[$instance getMaster] getName]
  if {[string match DFF* $master] || [string match SDF* $master]} { set cut $clock }
}
if {$cut eq ""} { error "no flop with a clock pin" }
puts "clock cut at [[$cut getInst] getName]"
$cut disconnect
write_db $::env(CUT_DB)
