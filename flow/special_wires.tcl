# Kept wires held as special wiring, for an ECO that routes only the nets it
# touched. hold_special turns every other routed signal net into a special net
# whose shapes are special boxes, which the detailed router reads as fixed
# metal and never routes; release_special gives each net back its own wire.
# Release before the database is written: a held net is stored as special,
# without its wire, guides or preferred access points.

# WIRE RECORDS

proc special_wire_entries {wire} {
  set entries {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    lappend entries [$wire getOpcode $i] [$wire getData $i]
  }
  return $entries
}

# Opcodes and coordinates as the decoder reads them, one item per opcode.
proc special_wire_path {wire} {
  set items {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 { set item [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
      1 { set item [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
      2 { set item [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      3 { set item [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      4 { set item [list point {*}[$decoder getPoint]] }
      5 { set item [list point {*}[$decoder getPoint_ext]] }
      6 { set item [list via [[$decoder getVia] getName]] }
      7 { set item [list via [[$decoder getTechVia] getName]] }
      8 {
        set index [$decoder getJunctionId]
        set item [list rect]
        for {set i $index} {$i < $index + 4} {incr i} { lappend item [$wire getData $i] }
      }
      9 { set item [list iterm [[$decoder getITerm] getName]] }
      10 { set item [list bterm [[$decoder getBTerm] getName]] }
      11 { set item [list rule [[$decoder getRule] getWidth]] }
      default { set item [list opcode $opcode] }
    }
    lappend items $item
  }
  $decoder -delete
  return $items
}

# SHAPES OF A WIRE
# Reads the raw opcodes as odb's own shape iterator does, since dbWire
# getShape is not usable from Tcl in this build. Returns segments and patches
# as {box layer x1 y1 x2 y2} and vias as {via object x y}.

# Point and layer of a junction
proc special_wire_point {wire index} {
  set tech [[$wire getBlock] getTech]
  set block [$wire getBlock]
  set x ""
  set y ""
  set layer ""
  while {$index >= 0} {
    set opcode [expr {[$wire getOpcode $index] & 0x1f}]
    set data [$wire getData $index]
    switch $opcode {
      0 - 1 {
        if {$layer eq ""} { set layer [odb::dbTechLayer_getTechLayer $tech $data] }
      }
      2 { set index $data; continue }
      4 { if {$x eq ""} { set x $data } }
      5 { if {$y eq ""} { set y $data } }
      7 - 8 {
        if {$layer eq ""} {
          set via [expr {$opcode == 7 ? [odb::dbVia_getVia $block $data] : [odb::dbTechVia_getTechVia $tech $data]}]
          set layer [expr {[$wire getOpcode $index] & 0x80 ? [$via getTopLayer] : [$via getBottomLayer]}]
        }
      }
    }
    if {$x ne "" && $y ne "" && $layer ne ""} { break }
    incr index -1
  }
  return [list $x $y $layer]
}

proc special_segment {layer x1 y1 ext1 x2 y2 ext2 half} {
  if {$x1 == $x2 && $y1 > $y2 || $y1 == $y2 && $x1 > $x2} {
    lassign [list $x2 $y2 $ext2 $x1 $y1 $ext1] x1 y1 ext1 x2 y2 ext2
  }
  if {$ext1 eq ""} { set ext1 $half }
  if {$ext2 eq ""} { set ext2 $half }
  if {$x1 == $x2} {
    return [list box $layer [expr {$x1 - $half}] [expr {$y1 - $ext1}] [expr {$x2 + $half}] [expr {$y2 + $ext2}]]
  }
  return [list box $layer [expr {$x1 - $ext1}] [expr {$y1 - $half}] [expr {$x2 + $ext2}] [expr {$y2 + $half}]]
}

# Rule widths by block or tech and rule id. dbTechLayerRule getTechLayerRule
# does not take an id from Tcl, so the rules are found through their layers.
proc special_rule_widths {block} {
  set tech [$block getTech]
  set widths {}
  foreach rule [concat [$block getNonDefaultRules] [$tech getNonDefaultRules]] {
    foreach layer [$tech getLayers] {
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} { continue }
      dict set widths [expr {[$layer_rule isBlockRule] ? "block" : "tech"}] [$layer_rule getId] [$layer_rule getWidth]
    }
  }
  return $widths
}

proc special_wire_shapes {wire rule_widths} {
  set block [$wire getBlock]
  set tech [$block getTech]
  set shapes {}
  set layer ""
  set count 0
  set half 0
  set ruled 0
  lassign {0 0 ""} x y ext
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    set code [$wire getOpcode $i]
    set opcode [expr {$code & 0x1f}]
    set data [$wire getData $i]
    switch $opcode {
      0 - 1 - 13 {
        set layer [odb::dbTechLayer_getTechLayer $tech $data]
        set count 0
        set half [expr {[$layer getWidth] >> 1}]
      }
      2 {
        lassign [special_wire_point $wire $data] x y layer
        set ext ""
        set count 0
        set half [expr {[$layer getWidth] >> 1}]
      }
      3 {
        set half [expr {[dict get $rule_widths [expr {$code & 0x80 ? "block" : "tech"}] $data] >> 1}]
        set ruled 1
      }
      4 - 5 {
        if {$opcode == 4} {
          set next_x $data
          if {$count == 0} {
            incr i
            set code [$wire getOpcode $i]
            set next_y [$wire getData $i]
          } else {
            set next_y $y
          }
        } else {
          if {$count == 0} { error "special wires: a wire of [[$wire getNet] getName] starts a path with y" }
          set next_x $x
          set next_y $data
        }
        set next_ext ""
        if {$code & 0x80} { set next_ext [$wire getData [incr i]] }
        if {[incr count] > 1} {
          lappend shapes [special_segment $layer $x $y $ext $next_x $next_y $next_ext $half]
        }
        lassign [list $next_x $next_y $next_ext] x y ext
      }
      6 {
        incr count
        if {$code & 0x80} {
          set ext $data
        } elseif {$ext ne ""} {
          set ext ""
        } elseif {$count > 1} {
          lappend shapes [special_segment $layer $x $y $ext $x $y "" $half]
          set ext ""
        }
      }
      7 - 8 {
        set via [expr {$opcode == 7 ? [odb::dbVia_getVia $block $data] : [odb::dbTechVia_getTechVia $tech $data]}]
        set layer [expr {$code & 0x80 ? [$via getTopLayer] : [$via getBottomLayer]}]
        if {!$ruled} { set half [expr {[$layer getWidth] >> 1}] }
        set ext ""
        lappend shapes [list via $via $x $y]
      }
      14 {
        set dx1 $data
        set dy1 [$wire getData [incr i]]
        set dx2 [$wire getData [incr i]]
        set dy2 [$wire getData [incr i]]
        lappend shapes [list box $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
      }
    }
  }
  return $shapes
}

proc special_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}

# HOLD
# Returns a dict from net name to the detached copy of its wire, its raw
# entries, its decoded items and the special wire that stands for it.
proc hold_special {block nets_to_route} {
  set routed {}
  foreach name $nets_to_route { dict set routed $name 1 }
  set rule_widths [special_rule_widths $block]
  set saved {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $routed [$net getName]]} { continue }
    set shapes [special_wire_shapes $wire $rule_widths]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        odb::dbSBox_create $swire $via $x $y STRIPE
      } else {
        lassign $shape kind layer x1 y1 x2 y2
        # The router reads an odd box as a path of that width about a
        # centre line, so a box odd in both directions cannot be held exactly.
        if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
          error "special wires: [$net getName] has a box odd in both directions on [$layer getName]"
        }
        # A box of shape type NONE is read as a path with extended ends, one
        # half width longer at each end than the wire it stands for; STRIPE
        # keeps the ends where they are.
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
      }
    }
    set copy [odb::dbWire_create $block]
    $copy append $wire
    dict set saved [$net getName] [dict create copy $copy entries [special_wire_entries $wire] \
      path [special_wire_path $wire] swire $swire boxes [llength [$swire getWires]] guides [special_guides $net]]
    odb::dbWire_destroy $wire
    # The router stops with DRT-0218 on the guides of a special net, which
    # has no pins to connect them to; they are put back on release.
    $net clearGuides
    # The router computes access points only for the pins of the nets it
    # routes, rewrites each cell's catalog, and then sets the kept preferred
    # access point of every other pin: on a database with a catalog it dies
    # there with signal 11 (dbITerm::setAccessPoint). Pins of held nets go
    # without one, as after read_def; the next routing computes them again.
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
    $net setSpecial
  }
  return $saved
}

# RELEASE
# Puts each held net back as it was and returns their count. Stops before any
# change when a held net lost its special wire, and after the wires are back
# when one of them differs from the saved record.
proc release_special {block saved} {
  dict for {name item} $saved {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "special wires: net $name is gone" }
    set swires [$net getSWires]
    if {![$net isSpecial] || [llength $swires] != 1 || [lindex $swires 0] ne [dict get $item swire] \
      || [llength [[lindex $swires 0] getWires]] != [dict get $item boxes] || [$net getWire] ne "NULL"} {
      error "special wires: the held wiring of $name changed"
    }
  }

  dict for {name item} $saved {
    set net [$block findNet $name]
    odb::dbSWire_destroy [dict get $item swire]
    $net clearSpecial
    [dict get $item copy] attach $net
    # A net lists its guides newest first.
    foreach guide [lreverse [dict get $item guides]] {
      lassign $guide layer via_layer x1 y1 x2 y2 congested jumper connected
      set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $created setIsJumper $jumper
      $created setIsConnectedToTerm $connected
    }
  }

  set changed {}
  dict for {name item} $saved {
    set wire [[$block findNet $name] getWire]
    if {[special_wire_entries $wire] ne [dict get $item entries] || [special_wire_path $wire] ne [dict get $item path]
      || [special_guides [$wire getNet]] ne [dict get $item guides]} {
      lappend changed $name
    }
  }
  if {[llength $changed]} {
    error "special wires: [llength $changed] released wires differ from their records ([join [lrange $changed 0 4] { }])"
  }
  return [dict size $saved]
}
