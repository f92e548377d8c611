# Detailed routing of one ECO round, on the database that flow/eco.tcl edited
# and wrote before routing (ECO_EDIT_DB, in the results folder). The nets of
# each cell named in ECO_ACCESS_PINS lose their wires first: the router can
# lose the access of an untouched pin whose wire it kept (DRT-1231), and
# flow/eco_route.sh then names that pin here and routes again. With
# ECO_ROUTE = held the router keeps every other wire as it is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_EDIT_DB) 5_1_grt.sdc
set block [ord::get_db_block]

set destroyed 0
set cells 0
set access_nets {}
if {[info exists ::env(ECO_ACCESS_PINS)] && [file exists $::env(ECO_ACCESS_PINS)]} {
  set file [open $::env(ECO_ACCESS_PINS)]
  set pins [split [string trim [read $file]] "\n"]
  close $file
  foreach pin $pins {
    set slash [string last / $pin]
    if {$slash < 1} { error "eco route: cannot read the pin name '$pin'" }
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "eco route: no cell for the pin $pin" }
    incr cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} { continue }
      odb::dbWire_destroy [$net getWire]
      lappend access_nets [$net getName]
      incr destroyed
    }
  }
}
puts "eco route: the wires of $destroyed nets of $cells cells with a pin that lost its access destroyed"

# A held net that the router could not route round in an earlier attempt is
# routed again as well (ECO_CONFLICT_NETS, written by flow/eco_route.sh).
if {[info exists ::env(ECO_CONFLICT_NETS)] && [file exists $::env(ECO_CONFLICT_NETS)]} {
  set file [open $::env(ECO_CONFLICT_NETS)]
  set names [split [string trim [read $file]] "\n"]
  close $file
  set conflicts 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco route: no net $name" }
    if {[$net getWire] eq "NULL"} { continue }
    odb::dbWire_destroy [$net getWire]
    lappend access_nets $name
    incr conflicts
  }
  puts "eco route: the wires of $conflicts held nets of earlier violations destroyed"
}
# Their names, for scripts/check_held_wires.tcl.
set file [open $::env(RESULTS_DIR)/[expr {[info exists ::env(ECO_ACCESS_NETS)] ? $::env(ECO_ACCESS_NETS) : "5_2_eco_access_nets.txt"}] w]
foreach name $access_nets { puts $file $name }
close $file

# ECO_ROUTE = held: every kept wire is held fixed for the routing and
# released before the database is written (flow/held_wires.tcl). With
# ECO_ROUTE = special every net that kept its wire is held as a special net
# (flow/special_wires.tcl), whose pins then need no access point.
set saved {}
set special {}
if {$::env(ECO_ROUTE) eq "held"} {
  source [file dirname [info script]]/held_wires.tcl
  set start [clock seconds]
  set saved [hold_wires $block]
  puts "eco route: [dict size $saved] kept wires held fixed ([expr {[clock seconds] - $start}] s)"
} elseif {$::env(ECO_ROUTE) eq "special"} {
  source [file dirname [info script]]/special_wires.tcl
  set start [clock seconds]
  set special [hold_special $block {}]
  puts "eco route: [dict size $special] nets with a kept wire held as special nets ([expr {[clock seconds] - $start}] s)"
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { incr unrouted }
}
puts "eco route: $unrouted nets to route"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
detailed_route {*}$route_args
if {[dict size $saved]} {
  set start [clock seconds]
  puts "eco route: [release_wires $block $saved] held wires released, none changed by the router ([expr {[clock seconds] - $start}] s)"
}
if {[dict size $special]} {
  set start [clock seconds]
  puts "eco route: [release_special $block $special] special nets given back their wires, none changed ([expr {[clock seconds] - $start}] s)"
}

# LEFT VIOLATIONS
# The router cannot move a held wire, so a violation against one can stay to
# the last iteration (kit-update ECO of route-08: one M2 short). The held nets
# of each violation are named for flow/eco_route.sh, which routes them again
# in the next attempt.
set report [open $::env(REPORTS_DIR)/5_2_eco_drc.rpt]
set violations 0
set held_nets {}
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} { incr violations }
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      if {([dict exists $special $name] || [dict exists $saved $name]) && $name ni $held_nets} { lappend held_nets $name }
    }
  }
}
close $report
if {$violations} {
  if {[llength $held_nets]} { puts "eco route: violations with held nets: [join $held_nets { }]" }
  error "eco route: $violations violations left after routing, [llength $held_nets] held nets in them"
}
orfs_write_db $::env(ECO_OUTPUT_DB)
