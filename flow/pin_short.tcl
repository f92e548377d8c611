# Held wires over other nets' pins, on the routed database of the timing ECO.
#
# The ECO's routing holds every net that kept its wire as a special net, and
# the router does not judge a held wire against the pins of a cell that the
# edit resized or moved under it. On route-17 the ECO made _080293_ a NOR3x2,
# whose input A is an M2 bar, one row up, and the held M2 wire of _038301_
# crossed that bar: sign-off's lvs found the short, the router had reported
# no violation. For every signal wire, this script compares each of its
# shapes (segments, vias, patches) with the pin shapes of every cell and
# port on the same layer; a wire that overlaps or touches a pin of another
# net loses its wire, and flow/eco_route.sh routes it again with every other
# wire held.
#
# Reads PIN_SHORT_INPUT_DB (in the results folder). With PIN_SHORT_OUTPUT_DB
# set, writes the database with those wires destroyed and PIN_SHORT_LIST, the
# names of their nets, one a line. Prints "pin short: N wires over pins of
# other nets" and a line for each.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PIN_SHORT_INPUT_DB) 5_1_grt.sdc
set block [ord::get_db_block]
set bin 2000
set patch [expr {[info exists ::env(PIN_SHORT_PATCH)] ? $::env(PIN_SHORT_PATCH) : 23}]
set start [clock seconds]

# Pin shapes by layer and bin: "layer,bx,by" -> list of {x1 y1 x2 y2 net}.
set pins [dict create]
proc add_pin {layer x1 y1 x2 y2 net} {
  global pins bin
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      dict lappend pins "$layer,$bx,$by" [list $x1 $y1 $x2 $y2 $net]
    }
  }
}
set pin_shapes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set w [$master getWidth]
  set h [$master getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} { error "pin short: [$inst getName] has the orientation $orient" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geom [$mpin getGeometry] {
        set layer [$geom getTechLayer]
        if {$layer eq "NULL"} { continue }
        set a [$geom xMin]; set b [$geom yMin]; set c [$geom xMax]; set d [$geom yMax]
        switch $orient {
          R0   { set r [list [expr {$x0 + $a}] [expr {$y0 + $b}] [expr {$x0 + $c}] [expr {$y0 + $d}]] }
          MX   { set r [list [expr {$x0 + $a}] [expr {$y0 + $h - $d}] [expr {$x0 + $c}] [expr {$y0 + $h - $b}]] }
          MY   { set r [list [expr {$x0 + $w - $c}] [expr {$y0 + $b}] [expr {$x0 + $w - $a}] [expr {$y0 + $d}]] }
          R180 { set r [list [expr {$x0 + $w - $c}] [expr {$y0 + $h - $d}] [expr {$x0 + $w - $a}] [expr {$y0 + $h - $b}]] }
        }
        add_pin [$layer getName] {*}$r [$net getName]
        incr pin_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      add_pin [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]
      incr pin_shapes
    }
  }
}
puts "pin short: $pin_shapes pin shapes read ([expr {[clock seconds] - $start}] s)"

# The first pin of another net that a box overlaps or touches, or "".
proc other_pin {layer x1 y1 x2 y2 name} {
  global pins bin
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      if {![dict exists $pins "$layer,$bx,$by"]} { continue }
      foreach pin [dict get $pins "$layer,$bx,$by"] {
        lassign $pin px1 py1 px2 py2 net
        if {$net eq $name || $px2 < $x1 || $x2 < $px1 || $py2 < $y1 || $y2 < $py1} { continue }
        return $pin
      }
    }
  }
  return ""
}

# Each wire's shapes from its decoder: a segment between two points of one
# layer, its width wide and extended by half its width at each end unless
# the point gives its own extension; the boxes of each via; each patch.
proc wire_shorts {net} {
  set name [$net getName]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set last ""
  set found {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint[expr {$op == $odb::dbWireDecoder_POINT_EXT ? "_ext" : ""}]]
      set half [expr {[$layer getWidth] / 2}]
      set ext [expr {[llength $point] > 2 ? [lindex $point 2] : $half}]
      lassign $point x y
      if {$last ne ""} {
        lassign $last lx ly lext
        set x1 [expr {min($x, $lx)}]; set x2 [expr {max($x, $lx)}]
        set y1 [expr {min($y, $ly)}]; set y2 [expr {max($y, $ly)}]
        if {$y1 == $y2} {
          set e1 [expr {$x1 == $lx ? $lext : $ext}]; set e2 [expr {$x2 == $x ? $ext : $lext}]
          set box [list [expr {$x1 - $e1}] [expr {$y1 - $half}] [expr {$x2 + $e2}] [expr {$y2 + $half}]]
        } else {
          set e1 [expr {$y1 == $ly ? $lext : $ext}]; set e2 [expr {$y2 == $y ? $ext : $lext}]
          set box [list [expr {$x1 - $half}] [expr {$y1 - $e1}] [expr {$x2 + $half}] [expr {$y2 + $e2}]]
        }
        set pin [other_pin [$layer getName] {*}$box $name]
        if {$pin ne ""} { lappend found [list [$layer getName] $box $pin] }
      }
      set last [list $x $y $ext]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      lassign $last x y
      foreach vbox [$via getBoxes] {
        set box [list [expr {$x + [$vbox xMin]}] [expr {$y + [$vbox yMin]}] [expr {$x + [$vbox xMax]}] [expr {$y + [$vbox yMax]}]]
        set vlayer [[$vbox getTechLayer] getName]
        set pin [other_pin $vlayer {*}$box $name]
        if {$pin ne ""} { lappend found [list $vlayer $box $pin] }
      }
      set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # The decoder's patch box cannot be read from Tcl (getRect takes
      # references), so a patch stands as a square of PIN_SHORT_PATCH
      # database units each side of its point (the router's patches here
      # reach 23 from it, e.g. RECT ( -23 -9 0 9 )).
      lassign $last x y
      set reach $::patch
      set box [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
      set pin [other_pin [$layer getName] {*}$box $name]
      if {$pin ne ""} { lappend found [list [$layer getName] $box $pin] }
    }
  }
  $decoder -delete
  return $found
}

set shorted {}
set wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
  incr wires
  set found [wire_shorts $net]
  if {![llength $found]} { continue }
  lappend shorted $net
  foreach item $found {
    lassign $item layer box pin
    puts "pin short: [$net getName] on $layer at {$box} over a pin of [lindex $pin 4] at {[lrange $pin 0 3]}"
  }
}
puts "pin short: $wires wires read ([expr {[clock seconds] - $start}] s)"
puts "pin short: [llength $shorted] wires over pins of other nets"

if {[info exists ::env(PIN_SHORT_OUTPUT_DB)] && $::env(PIN_SHORT_OUTPUT_DB) ne ""} {
  set list [open $::env(PIN_SHORT_LIST) w]
  foreach net $shorted {
    puts $list [$net getName]
    odb::dbWire_destroy [$net getWire]
  }
  close $list
  orfs_write_db $::env(PIN_SHORT_OUTPUT_DB)
}
