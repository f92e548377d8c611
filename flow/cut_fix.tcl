# Cut-spacing fix on the routed database: the edit before its routing.
#
# The router's V1 rule is the technology LEF's 18 nm cut spacing, and the
# kit's deck also wants 23 nm corner to corner between two V1 cuts that both
# have a 5 nm M2 end-cap (V1.S.2), which the router does not model. For each
# place in CUT_FIX_POINTS ("RULE X Y", um, the deck's marker), this script
# finds the V1 cuts of signal wires within CUT_FIX_REACH um of it, destroys
# the wires of their nets, and puts a V1 obstruction of the cut's size where
# each cut was, so that the router must reach those pins another way. The
# nets are then routed by flow/eco_route.sh, with every other wire kept, and
# flow/cut_fix_release.tcl takes the obstructions off again.
#
# Reads CUT_FIX_INPUT_DB and writes CUT_FIX_OUTPUT_DB (both in the results
# folder) and CUT_FIX_LIST, the obstructions' boxes in database units, one
# "LAYER X1 Y1 X2 Y2 NET" a line.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CUT_FIX_INPUT_DB) 5_1_grt.sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round([expr {[info exists ::env(CUT_FIX_REACH)] ? $::env(CUT_FIX_REACH) : 0.04}] * $dbu)}]
set cut_layer [$tech findLayer V1]
if {$cut_layer eq "NULL"} { error "cut fix: no layer V1" }

set points {}
set file [open $::env(CUT_FIX_POINTS)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  if {[llength $line] != 3 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]]} {
    error "cut fix: cannot read the line '$line' of $::env(CUT_FIX_POINTS)"
  }
  lassign $line rule x y
  lappend points [list $rule [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $file
if {![llength $points]} { error "cut fix: no place in $::env(CUT_FIX_POINTS)" }

# The V1 cut boxes of a wire: {x1 y1 x2 y2} for each, from the via's cut
# shapes moved to the point where the wire decoder meets the via.
proc v1_cuts {net cut_layer} {
  set cuts {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set x 0
  set y 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint[expr {$op == $odb::dbWireDecoder_POINT_EXT ? "_ext" : ""}]] x y
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $cut_layer} { continue }
        lappend cuts [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  $decoder -delete
  return $cuts
}

# Distance from a point to a box, in database units.
proc box_distance {px py box} {
  lassign $box x1 y1 x2 y2
  set dx [expr {$px < $x1 ? $x1 - $px : ($px > $x2 ? $px - $x2 : 0)}]
  set dy [expr {$py < $y1 ? $y1 - $py : ($py > $y2 ? $py - $y2 : 0)}]
  return [expr {hypot($dx, $dy)}]
}

set start [clock seconds]
set found {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
  foreach cut [v1_cuts $net $cut_layer] {
    foreach point $points {
      lassign $point rule px py
      if {[box_distance $px $py $cut] <= $reach} { lappend found [list $net $cut $rule $px $py] }
    }
  }
}
puts "cut fix: V1 cuts of every signal wire read ([expr {[clock seconds] - $start}] s)"

set list [open $::env(CUT_FIX_LIST) w]
set nets {}
foreach point $points {
  lassign $point rule px py
  set near {}
  foreach entry $found {
    if {[lindex $entry 3] == $px && [lindex $entry 4] == $py} { lappend near $entry }
  }
  # The other cut of a pair can be a pin shape of a cell (route-08: the CLK
  # pin of an ICGx8DC), which stays where it is.
  if {![llength $near]} {
    error "cut fix: no V1 cut of a signal wire within [expr {$reach / double($dbu)}] um of $rule at ([expr {$px / double($dbu)}], [expr {$py / double($dbu)}])"
  }
  foreach entry $near {
    lassign $entry net cut
    lassign $cut x1 y1 x2 y2
    odb::dbObstruction_create $block $cut_layer $x1 $y1 $x2 $y2
    puts $list "V1 $x1 $y1 $x2 $y2 [$net getName]"
    puts "cut fix: $rule at ([expr {$px / double($dbu)}], [expr {$py / double($dbu)}]): V1 cut of [$net getName] at ([expr {$x1 / double($dbu)}], [expr {$y1 / double($dbu)}]) blocked"
    if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
  }
}
close $list
foreach net $nets { odb::dbWire_destroy [$net getWire] }
puts "cut fix: the wires of [llength $nets] nets destroyed: [lmap net $nets {$net getName}]"
orfs_write_db $::env(CUT_FIX_OUTPUT_DB)
