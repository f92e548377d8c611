source [file join [file dirname [info script]] handoff_setup.tcl]

read_db $handoff_db
set block [ord::get_db_block]

# NETLISTS
# Fill, decap and tap cells have no timing view, so the plain netlist leaves
# them out as the flow's own does. The one with supply pins keeps them for LVS.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match DECAP* [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $handoff_out/$design.v
write_verilog -include_pwr_gnd $handoff_out/${design}_pg.v

# ABSTRACT
# Each occupied layer is one obstruction over the whole block, less the pins,
# because the shape-by-shape abstract is 4.6 MB and the top routes over none of it.
set lef $handoff_out/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

# ABSTRACT READ BACK
read_lef -library $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { fail "$lef holds no macro $design" }
set width [$master getWidth]
set height [$master getHeight]

set ports 0
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { dict set supplies [$bterm getName] {} } else { incr ports }
}

set signal_pins 0
array set by_edge {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
  if {!$supply} { incr signal_pins }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        dict lappend supplies $name $layer
        continue
      }
      set edge inside
      if {[$box xMin] == 0} { set edge west } elseif {[$box xMax] == $width} { set edge east
      } elseif {[$box yMin] == 0} { set edge south } elseif {[$box yMax] == $height} { set edge north }
      incr by_edge($edge,$layer)
    }
  }
}

array set obstructions {}
foreach box [$master getObstructions] { incr obstructions([[$box getTechLayer] getName]) }

puts [format "handoff: abstract %.3f x %.3f um, %d signal pins for %d ports" \
  [expr {$width / 1000.0}] [expr {$height / 1000.0}] $signal_pins $ports]
foreach key [lsort [array names by_edge]] { puts "handoff: pin shapes $key $by_edge($key)" }
foreach layer [lsort [array names obstructions]] { puts "handoff: obstructions $layer $obstructions($layer)" }

set errors {}
if {$signal_pins != $ports} { lappend errors "$signal_pins signal pins for $ports ports" }
if {[llength [array names by_edge inside,*]]} { lappend errors "signal pins off the edge" }
if {[dict size $supplies] == 0} { lappend errors "no supply ports" }
dict for {name layers} $supplies {
  set counts {}
  foreach layer [lsort -unique $layers] { lappend counts "$layer [llength [lsearch -all $layers $layer]]" }
  puts "handoff: supply pin $name [join $counts {, }]"
  if {[llength $layers] == 0} { lappend errors "supply pin $name has no shape" }
  foreach layer [lsort -unique $layers] {
    if {$layer ni {M8 M9}} { lappend errors "supply pin $name has a shape on $layer" }
  }
}
if {[llength $errors]} { fail "abstract [join $errors {; }]" }
puts "handoff: abstract PASS"
