set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]

# Each wrapper holds exactly one macro, found under the wrapper's instance name.
proc wrapper_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${wrapper}\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: wrapper $wrapper holds [llength $found] macros, expected one"
  }
  return [lindex $found 0]
}

proc place_wrapper {wrapper x y orientation} {
  set site_width 0.054
  set x [expr {round($x / $site_width) * $site_width}]
  set inst [wrapper_macro $wrapper]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  return $inst
}

# SOUTH BAND
# Nine columns of equal width, one for each buffer word, with u_wb8 in the
# middle one. Both LEFs put every signal pin on the left edge (R0), so MY turns
# it to face east. Each pair faces a shared channel that holds its decoders,
# and neighbouring pairs stand back to back with their halos overlapping.
set column_width [expr {$core_width / 9}]
set back_gap 1.08
set macro_row_y 15.12
set south_row {
  u_wb0 MY left
  u_wb1 R0 right
  u_wb2 MY left
  u_wb3 R0 right
  u_wb8 R0 right
  u_wb4 MY left
  u_wb5 R0 right
  u_wb6 MY left
  u_wb7 R0 right
}

set column 0
foreach {wrapper orientation side} $south_row {
  set macro_width [expr {double([[[wrapper_macro $wrapper] getMaster] getWidth]) / $dbu}]
  set column_left [expr {$core_left + $column * $column_width}]
  if {$side eq "left"} {
    set x [expr {$column_left + $back_gap}]
  } else {
    set x [expr {$column_left + $column_width - $back_gap - $macro_width}]
  }
  place_wrapper $wrapper $x $macro_row_y $orientation
  incr column
}

# MIDDLE
# The payload register file sits just west of the tracker's centre with its
# pins facing east, into the tracker. In the second pass it stood at x 56 with
# its pins facing west, 111 um from the tracker's cells, and the tracker's
# read address to it was the worst path. The conflict queue sits north-west of
# the tracker, between the request logic and the probe queues, and faces east
# too.
place_wrapper u_payload 113.4 67.5 MY
place_wrapper u_cq 84.24 86.4 MY

# HALOS
# The rows are cut to the same halo in the tap step, and the macro grid uses it too.
lassign $::env(MACRO_PLACE_HALO) keep_out_x keep_out_y
set keep_out_x [expr {round($keep_out_x * $dbu)}]
set keep_out_y [expr {round($keep_out_y * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getHalo] eq "NULL"} {
    odb::dbBox_create $inst $keep_out_x $keep_out_y $keep_out_x $keep_out_y
  }
}
