foreach name {CASE_DB LEAF_DB} {
  if {![info exists ::env($name)]} { error "usage: CASE_DB=GOOD.odb LEAF_DB=BAD.odb openroad -exit -no_init [info script]" }
}
read_db $::env(CASE_DB)
set block [ord::get_db_block]

# One flop of the first leaf with eight or more flops moves 80 um away, inside
# the core, so that its leaf spans more than 30 um.
set moved ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set flops [lmap iterm [$net getITerms] { expr {[string match "*DFF*" [[[$iterm getInst] getMaster] getName]] || [string match "SDF*" [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]} }]
  if {[llength $flops] >= 8} { set moved [lindex $flops 0]; break }
}
if {$moved eq ""} { error "no leaf net with eight flops" }
set core [$block getCoreArea]
set shift [expr {80 * [$block getDbUnitsPerMicron]}]
lassign [$moved getLocation] x y
set x [expr {$x + $shift < [$core xMax] - 5000 ? $x + $shift : $x - $shift}]
$moved setLocation $x $y
puts "leaf case: [$moved getName] moved to $x $y"
write_db $::env(LEAF_DB)
