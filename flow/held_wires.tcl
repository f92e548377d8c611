# Kept wires held by the detailed router, for an ECO that routes only the
# nets it touched (ECO_ROUTE = held).
#
# The router reads the type of a net's first path: a net whose wire starts
# with a FIXED path is fixed, its shapes stay as they are and it is not
# routed; a wire that starts with a ROUTED path may be ripped up, and a
# routing window that starts from such a kept wire can lose the access of one
# of its pins (DRT-1231). hold_wires puts a FIXED path of one point, which
# draws no shape, in front of every kept wire, and keeps an exact copy of the
# wire as it was; release_wires puts the copies back after the routing, so
# the kept wires leave the stage entry for entry as they entered it, and
# first checks that the router left each held wire as it was. The routing
# session writes its database only after release_wires.
# scripts/check_held_wires.tcl compares the kept wires of the edited and the
# routed database entry by entry.

proc held_wire_entries {wire} {
  set entries {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    lappend entries [$wire getOpcode $i] [$wire getData $i]
  }
  return [join $entries]
}

# Returns a dict from net name to the saved copy of its wire and the entries
# of its held wire.
proc hold_wires {block} {
  set saved {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    # The held path takes the layer of the wire's first path and the wire's
    # first point.
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    if {[$decoder next] != 0} { error "held wires: the wire of [$net getName] does not start with a path" }
    set layer [$decoder getLayer]
    while {[set op [$decoder next]] ni {4 5 12}} {}
    if {$op == 12} { error "held wires: the wire of [$net getName] has no point" }
    lassign [$decoder getPoint[expr {$op == 5 ? "_ext" : ""}]] x y
    $decoder -delete
    set copy [odb::dbWire_create $block]
    $copy append $wire
    set held [odb::dbWire_create $block]
    set encoder [odb::dbWireEncoder]
    $encoder begin $held
    $encoder newPath $layer FIXED
    $encoder addPoint $x $y
    $encoder end
    $encoder -delete
    $held append $wire
    odb::dbWire_destroy $wire
    $held attach $net
    dict set saved [$net getName] [list $copy [held_wire_entries $held]]
  }
  return $saved
}

# Puts back the saved wires; returns their count. Stops when the router
# changed or removed a held wire.
proc release_wires {block saved} {
  set released 0
  set changed {}
  dict for {name item} $saved {
    lassign $item copy entries
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "held wires: net $name is gone after routing" }
    set wire [$net getWire]
    if {$wire eq "NULL" || [held_wire_entries $wire] ne $entries} {
      lappend changed $name
    }
  }
  if {[llength $changed]} {
    error "held wires: the router changed [llength $changed] held wires ([join [lrange $changed 0 4] { }])"
  }
  dict for {name item} $saved {
    lassign $item copy entries
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    $copy attach $net
    incr released
  }
  return $released
}
