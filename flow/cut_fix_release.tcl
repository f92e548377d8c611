# Cut-spacing fix, after its routing: takes off the V1 obstructions that
# flow/cut_fix.tcl listed in CUT_FIX_LIST, and stops if one of them is
# missing or if a net of the list has no wire. Reads CUT_FIX_ROUTED_DB and
# writes CUT_FIX_OUTPUT_DB (both in the results folder).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CUT_FIX_ROUTED_DB) 5_1_grt.sdc
set block [ord::get_db_block]
set file [open $::env(CUT_FIX_LIST)]
set entries [split [string trim [read $file]] "\n"]
close $file
if {![llength $entries]} { error "cut fix release: $::env(CUT_FIX_LIST) is empty" }
set released 0
foreach entry $entries {
  if {[llength $entry] != 6} { error "cut fix release: cannot read '$entry'" }
  lassign $entry layer x1 y1 x2 y2 name
  set match ""
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] == $x1 && [$box yMin] == $y1 && [$box xMax] == $x2 && [$box yMax] == $y2} {
      set match $obstruction
      break
    }
  }
  if {$match eq ""} { error "cut fix release: no $layer obstruction at $x1 $y1 $x2 $y2" }
  odb::dbObstruction_destroy $match
  incr released
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "cut fix release: the net $name has no wire" }
}
puts "cut fix release: $released V1 obstructions taken off"
orfs_write_db $::env(CUT_FIX_OUTPUT_DB)
