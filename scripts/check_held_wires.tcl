# Checks an ECO that routed only the nets it touched (ECO_ROUTE = held):
# every wire of the edited database, before routing, is in the routed
# database entry for entry (opcodes and data), and every signal net of two or
# more pins that the edited database left without a wire has one after.
#
#   EDIT_DB=EDIT.odb ROUTED_DB=ROUTED.odb [ACCESS_NETS=FILE] openroad -exit -no_init scripts/check_held_wires.tcl
#
# ACCESS_NETS names the nets whose wires flow/eco_route.tcl destroyed after a
# routing attempt stopped with DRT-1231 (5_2_eco_access_nets.txt); they count
# as nets to route.
#
# Prints one PASS or FAIL line per item and a last verdict line; exits 1 on a
# failure and 2 when it cannot run.

proc stop {text} {
  puts "FAIL  inputs          $text"
  puts "check_held_wires: cannot run"
  exit 2
}
foreach name {EDIT_DB ROUTED_DB} {
  if {![info exists ::env($name)]} { stop "$name is not set" }
  if {![file isfile $::env($name)]} { stop "no file $::env($name)" }
}
if {[catch {
  read_db $::env(ROUTED_DB)
  set edit_db [odb::dbDatabase_create]
  odb::read_db $edit_db $::env(EDIT_DB)
} message]} {
  stop "cannot read the databases: $message"
}
set routed [ord::get_db_block]
set access {}
if {[info exists ::env(ACCESS_NETS)]} {
  if {![file isfile $::env(ACCESS_NETS)]} { stop "no file $::env(ACCESS_NETS)" }
  set file [open $::env(ACCESS_NETS)]
  foreach name [split [read $file] "\n"] {
    if {$name ne ""} { dict set access $name 1 }
  }
  close $file
}
set edit [[$edit_db getChip] getBlock]

proc wire_entries {wire} {
  set entries {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    lappend entries [$wire getOpcode $i] [$wire getData $i]
  }
  return $entries
}

set kept 0
set changed {}
set lost {}
set to_route 0
set unrouted {}
foreach net [$edit getNets] {
  if {[$net isSpecial]} { continue }
  set name [$net getName]
  set other [$routed findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL" && ![dict exists $access $name]} {
    incr kept
    if {$other eq "NULL" || [$other getWire] eq "NULL"} {
      lappend lost $name
    } elseif {[wire_entries $wire] ne [wire_entries [$other getWire]]} {
      lappend changed $name
    }
  } elseif {$wire ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr to_route
    if {$other eq "NULL" || [$other getWire] eq "NULL"} { lappend unrouted $name }
  }
}
if {$kept == 0} { stop "the edited database $::env(EDIT_DB) has no wire" }

set failures 0
proc verdict {ok item text} {
  global failures
  puts [format "%s  %-15s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
  if {!$ok} { incr failures }
}
verdict [expr {![llength $changed] && ![llength $lost]}] kept-wires \
  "$kept wires of the edited database: [llength $changed] changed ([join [lrange $changed 0 4] { }]), [llength $lost] lost ([join [lrange $lost 0 4] { }])"
verdict [expr {![llength $unrouted]}] routed-nets \
  "$to_route nets without a wire before routing ([dict size $access] of them after DRT-1231): [llength $unrouted] still without one ([join [lrange $unrouted 0 4] { }])"
puts "check_held_wires: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
