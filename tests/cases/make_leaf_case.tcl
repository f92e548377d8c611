foreach name {CASE_DB LEAF_DB} {
  if {![info exists ::env($name)]} { error "usage: CASE_DB=GOOD.odb LEAF_DB=BAD.odb openroad -exit -no_init [info script]" }
}
read_db $::env(CASE_DB)
set block [ord::get_db_block]

# The clock buffer with the most flops on its output becomes the kit's weakest
# buffer, a hold delay cell, in place, so that its leaf's slew rises past the
# limit. With BUFx2 instead, 30 flops still saw less than 91 ps.
set weakest ""
set most 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      if {[string match "BUF*" [$master getName]]} { set driver [$iterm getInst] }
    } elseif {[string match "*DFF*" [$master getName]] || [string match "SDF*" [$master getName]]} {
      incr flops
    }
  }
  if {$driver ne "" && $flops > $most} { set most $flops; set weakest $driver }
}
if {$weakest eq ""} { error "no clock buffer that drives flops" }
puts "leaf case: [$weakest getName] ([[$weakest getMaster] getName], $most flops) becomes HB1xp67_ASAP7_75t_R"
if {![$weakest swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]]} { error "leaf case: swap refused" }
write_db $::env(LEAF_DB)
