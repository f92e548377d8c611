# Setup timing of a routed database on the updated kit (scripts/kit_update.sh):
# banned cells swapped to their LVT match, capacitance raised in extraction.
proc fail {message} {
  puts "kit update timing: FAIL, $message"
  exit 1
}
foreach name {KIT_DB KIT_COPY} {
  if {![info exists ::env($name)]} { fail "$name is not set (KIT_DB=X.odb KIT_COPY=build/kit_update/asap7 openroad -exit -no_init [info script])" }
}
# KIT_COPY=installed times the kit as installed, for the figures before the update.
set kit $::env(KIT_COPY)
set installed [expr {$kit eq "installed"}]
if {$installed} {
  set kit $::env(FLOW_HOME)/platforms/asap7
} elseif {![file exists $kit/banned_cells.txt]} {
  fail "no kit copy at $kit"
}
if {![file exists $::env(KIT_DB)]} { fail "no database at $::env(KIT_DB)" }

# LIBERTY OF THE UPDATED KIT AT SS
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    if {[llength $files] == 0} { fail "no $group $flavour SS Liberty in $kit" }
    read_liberty [lindex [lsort $files] 0]
  }
}
foreach macro {fakeregfile_128x64 fakeram7_128x64} { read_liberty $kit/lib/NLDM/$macro.lib }
read_db $::env(KIT_DB)
set block [ord::get_db_block]

# BANNED CELLS TO THEIR LVT MATCH
set banned {}
if {!$installed} {
  set list [open $kit/banned_cells.txt]
  while {[gets $list cell] >= 0} { if {$cell ne ""} { dict set banned $cell 1 } }
  close $list
}
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $banned $name]} { continue }
  set lvt [[ord::get_db] findMaster [regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L}]]
  if {$lvt eq "NULL"} { fail "no LVT match for $name" }
  $inst swapMaster $lvt
  incr swapped
}

# PARASITICS WITH THE RAISED CAPACITANCE
# Extracted from the wires of a routed database, or estimated from placement
# with the copy's wire values where nothing is routed yet.
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints hagfish_home.sdc]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  # The timer sees extracted parasitics only through a SPEF.
  set spef [file join [file dirname $::env(KIT_DB)] kit_update_timing_[expr {$installed ? "installed" : "updated"}].spef]
  write_spef $spef
  read_spef $spef
  set parasitics "extracted"
} else {
  source $kit/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ENDPOINTS NEAR THE LIMIT BY UNIT
set near {}
foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 50] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set unit [expr {[regexp {^(u_[a-z_]+)\.} $endpoint -> prefix] ? $prefix : "ports and top"}]
  set slack [get_property $path slack]
  dict incr near "$unit [expr {$slack < 0 ? "below 0" : "0 to 50"}]"
}
foreach key [lsort [dict keys $near]] {
  puts [format "kit update timing: %-28s %6d endpoints" $key [dict get $near $key]]
}

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
report_checks -path_delay max -digits 1 -group_path_count 3
puts [format "kit update timing: setup WNS %.1f ps, TNS %.1f ps at SS on the %s kit, %d banned cells swapped to LVT, parasitics %s" $wns $tns [expr {$installed ? "installed" : "updated"}] $swapped $parasitics]
