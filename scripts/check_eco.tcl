set failures 0

proc verdict {ok item text} {
  global failures
  puts [format "%s  %-15s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
  if {!$ok} { incr failures }
}

proc stop {text} {
  puts "FAIL  inputs          $text"
  puts "check_eco: cannot run"
  exit 2
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# INPUTS
foreach name {FROZEN_DB ECO_DB KIT_COPY} {
  if {![info exists ::env($name)]} {
    stop "$name is not set (FROZEN_DB=FROZEN.odb ECO_DB=ECO.odb KIT_COPY=KIT openroad -exit -no_init [info script])"
  }
}
foreach path [list $::env(FROZEN_DB) $::env(ECO_DB) $::env(KIT_COPY)/banned_cells.txt] {
  if {![file isfile $path]} { stop "no file $path" }
}

set banned {}
set list [open $::env(KIT_COPY)/banned_cells.txt]
foreach cell [split [read $list] "\n"] {
  if {$cell ne ""} { dict set banned $cell 0 }
}
close $list
if {![dict size $banned]} { stop "$::env(KIT_COPY)/banned_cells.txt lists no cell" }

# The frozen database goes into a second database of its own, so that both
# can be read in one session.
if {[catch {
  read_db $::env(ECO_DB)
  set frozen_db [odb::dbDatabase_create]
  odb::read_db $frozen_db $::env(FROZEN_DB)
} message]} {
  stop "cannot read the databases: $message"
}
set block [ord::get_db_block]
set frozen_block [[$frozen_db getChip] getBlock]

# BANNED CELLS
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $banned $master]} {
    dict incr banned $master
  }
}
set found [dict filter $banned value {[1-9]*}]
set count [tcl::mathop::+ 0 {*}[dict values $found]]
verdict [expr {$count == 0}] banned \
  [expr {$count ? "$count banned instances ([join [lrange $found 0 9] { }])" : "no instance of the [dict size $banned] banned cells"}]

# FROZEN LOCATIONS
# Fill is taken out and put in again after the ECO's routing, so it is left
# out on both sides.
set frozen_count 0
set kept 0
set moved {}
foreach frozen_inst [$frozen_block getInsts] {
  if {[[$frozen_inst getMaster] getType] eq "CORE_SPACER"} { continue }
  incr frozen_count
  set inst [$block findInst [$frozen_inst getName]]
  if {$inst ne "NULL" && [$inst getLocation] eq [$frozen_inst getLocation] && [$inst getOrient] eq [$frozen_inst getOrient]} {
    incr kept
  } elseif {[llength $moved] < 3} {
    lappend moved [$frozen_inst getName]
  }
}
set share [expr {$frozen_count ? 100.0 * $kept / $frozen_count : 0.0}]
verdict [expr {$frozen_count > 0 && $share >= 90.0}] frozen-location \
  [format "%d of %d instances (%.1f%%) at their frozen location and orientation, at least 90%%%s" \
     $kept $frozen_count $share [expr {[llength $moved] ? ", moved or gone: [join $moved {, }]" : ""}]]

# SLVT SHARE
# Counted as by scripts/check_vt_share.tcl, against the specification's 32%.
# Macros and physical cells carry no logic and are left out.
set flavours {R 0 L 0 SL 0 SRAM 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} { continue }
  if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  } else {
    lappend unknown [$master getName]
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set slvt_share [expr {$cells ? 100.0 * [dict get $flavours SL] / $cells : 100.0}]
verdict [expr {$cells > 0 && ![llength $unknown] && $slvt_share <= 32.0}] slvt-share \
  [format "%d SLVT of %d cells (%.1f%%), at most 32%%%s" [dict get $flavours SL] $cells $slvt_share \
     [expr {[llength $unknown] ? ", no Vt flavour in [lrange [lsort -unique $unknown] 0 4]" : ""}]]

# UTILIZATION
# Cells, taps and macros over the core, against the plan's 53% within the
# 5 points of scripts/check_floorplan.tcl.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} { continue }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$core_area > 0 ? 100.0 * $cell_area / $core_area : 100.0}]
verdict [expr {abs($utilization - 53.0) <= 5.0}] utilization \
  [format "%.1f%% of the %.0f um2 core, 53%% within 5 points" $utilization $core_area]

if {$failures} {
  puts "check_eco: $failures items failed"
  exit 1
}
puts "check_eco: all items passed"
