# Bad cases for scripts/check_held_wires.tcl, from an ECO's edited and routed
# databases (EDIT_DB, ROUTED_DB), written to CASE_DIR:
#   held_lost.odb       a kept wire destroyed
#   held_changed.odb    a kept wire given a FIXED path in front, as a held
#                       wire that was never released would have
#   held_unrouted.odb   the wire of a net that the ECO routed destroyed
# The check must fail on each.
source [file dirname [info script]]/../../flow/held_wires.tcl
foreach name {EDIT_DB ROUTED_DB CASE_DIR} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
set edit_db [odb::dbDatabase_create]
odb::read_db $edit_db $::env(EDIT_DB)
set edit [[$edit_db getChip] getBlock]
set kept ""
set routed ""
foreach net [$edit getNets] {
  if {[$net isSpecial]} { continue }
  if {[$net getWire] ne "NULL"} {
    if {$kept eq ""} { set kept [$net getName] }
  } elseif {$routed eq "" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    set routed [$net getName]
  }
}
if {$kept eq "" || $routed eq ""} { error "no kept wire or no routed net in $::env(EDIT_DB)" }

foreach case {lost changed unrouted} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env(ROUTED_DB)
  set block [[$db getChip] getBlock]
  switch $case {
    lost {
      set net [$block findNet $kept]
      odb::dbWire_destroy [$net getWire]
    }
    changed {
      # hold_wires on a block of one net: every other net is special for the
      # moment.
      set special {}
      foreach net [$block getNets] {
        if {[$net getName] ne $kept && ![$net isSpecial]} { $net setSpecial; lappend special $net }
      }
      hold_wires $block
      foreach net $special { $net clearSpecial }
    }
    unrouted {
      set net [$block findNet $routed]
      odb::dbWire_destroy [$net getWire]
    }
  }
  odb::write_db $db $::env(CASE_DIR)/held_$case.odb
  odb::dbDatabase_destroy $db
  puts "held case $case: net [expr {$case eq "unrouted" ? $routed : $kept}]"
}
