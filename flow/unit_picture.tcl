read_db $::env(UNIT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UNITS AND COLOURS
# Highlight groups 0 to 5 carry the six main units. Configuration, reset and
# cells that no register reaches stay unhighlighted.
set units {u_req_ingress u_tracker u_probe_fanout u_resp_combiner u_conflict_queue u_wb_buffer}
set unit_names {ingress tracker fanout combiner conflict_queue buffer}

proc unit_of_name {name} {
  global units
  set prefix [lindex [split $name .] 0]
  return [lsearch -exact $units $prefix]
}

# NAMED CELLS AND MACROS
set label [dict create]
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    dict set label [$inst getName] [unit_of_name [$inst getName]]
    continue
  }
  if {[$master getType] ne "CORE" && ![string match "CORE_TIE*" [$master getType]]} {
    continue
  }
  lappend cells $inst
  set name [$inst getName]
  if {[string match "u_*" $name]} {
    dict set label $name [unit_of_name $name]
  }
}

# NET NEIGHBOURS
# Clock, reset, scan enable and other wide nets would tie every unit together,
# so nets with more than 64 pins are left out of the vote.
set neighbours [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set members {}
  foreach iterm [$net getITerms] {
    lappend members [[$iterm getInst] getName]
  }
  if {[llength $members] > 64} {
    continue
  }
  foreach member $members {
    dict lappend neighbours $member {*}$members
  }
}

# MAJORITY VOTE
# Each round labels a cell with the unit most of its labelled neighbours
# belong to, from the labels of the round before, until nothing changes.
for {set round 1} {$round <= 30} {incr round} {
  set added [dict create]
  foreach inst $cells {
    set name [$inst getName]
    if {[dict exists $label $name] || ![dict exists $neighbours $name]} {
      continue
    }
    set votes [dict create]
    foreach other [dict get $neighbours $name] {
      if {$other ne $name && [dict exists $label $other]} {
        dict incr votes [dict get $label $other]
      }
    }
    set best -1
    set best_count 0
    dict for {unit count} $votes {
      if {$count > $best_count || ($count == $best_count && $unit < $best)} {
        set best $unit
        set best_count $count
      }
    }
    if {$best_count > 0} {
      dict set added $name $best
    }
  }
  if {[dict size $added] == 0} {
    break
  }
  set label [dict merge $label $added]
  puts "units: round $round labelled [dict size $added] cells"
}

# MEASURES
set report [open $::env(UNIT_REPORT) w]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

proc centre {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set position [dict create]
foreach inst $cells {
  dict set position [$inst getName] [centre [$inst getBBox]]
}
foreach inst $macros {
  dict set position [$inst getName] [centre [$inst getBBox]]
}

# Cells and their area by fifth of the core width, west to east
puts $report "FIFTHS OF THE CORE, WEST TO EAST (standard cells, um2 per um2 of the fifth)"
for {set fifth 0} {$fifth < 5} {incr fifth} {
  set fifth_area($fifth) 0.0
  set fifth_count($fifth) 0
  set fifth_macro($fifth) 0.0
  foreach unit {-1 0 1 2 3 4 5} { set fifth_unit($fifth,$unit) 0 }
}
foreach inst $cells {
  lassign [dict get $position [$inst getName]] x y
  set fifth [expr {min(4, max(0, int(($x - $core_left) / ($core_width / 5))))}]
  set master [$inst getMaster]
  set fifth_area($fifth) [expr {$fifth_area($fifth) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr fifth_count($fifth)
  set unit [expr {[dict exists $label [$inst getName]] ? [dict get $label [$inst getName]] : -1}]
  incr fifth_unit($fifth,$unit)
}
foreach inst $macros {
  set box [$inst getBBox]
  for {set fifth 0} {$fifth < 5} {incr fifth} {
    set low [expr {($core_left + $fifth * $core_width / 5) * $dbu}]
    set high [expr {$low + $core_width / 5 * $dbu}]
    set overlap [expr {max(0.0, min($high, [$box xMax]) - max($low, [$box xMin]))}]
    set fifth_macro($fifth) [expr {$fifth_macro($fifth) + $overlap * [$box getDY] / $dbu / $dbu}]
  }
}
set fifth_size [expr {$core_width / 5 * $core_height}]
puts $report [format "%-6s %8s %10s %10s %8s  %s" fifth cells cell_um2 macro_um2 density "cells by unit ([join $unit_names {, }], other)"]
for {set fifth 0} {$fifth < 5} {incr fifth} {
  set by_unit {}
  foreach unit {0 1 2 3 4 5 -1} { lappend by_unit $fifth_unit($fifth,$unit) }
  puts $report [format "%-6d %8d %10.0f %10.0f %8.3f  %s" $fifth $fifth_count($fifth) $fifth_area($fifth) $fifth_macro($fifth) \
    [expr {$fifth_area($fifth) / ($fifth_size - $fifth_macro($fifth))}] [join $by_unit { }]]
}

proc unit_name {unit} {
  global unit_names
  return [expr {$unit < 0 ? "other" : [lindex $unit_names $unit]}]
}

proc edge_of {port} {
  global block
  set die [$block getDieArea]
  set box [$port getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  return north
}

proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Unit and macro centroids
set unit_centre [dict create]
puts $report ""
puts $report "UNITS (um, Manhattan distance between centroids)"
puts $report [format "%-15s %7s %14s %14s %9s" unit cells centroid macros to_macros]
for {set unit 0} {$unit < 6} {incr unit} {
  set points {}
  set macro_points {}
  dict for {name unit_label} $label {
    if {$unit_label != $unit} { continue }
    if {[string match "*.u_macro" $name]} {
      lappend macro_points [dict get $position $name]
    } else {
      lappend points [dict get $position $name]
    }
  }
  dict set unit_centre $unit [mean $points]
  set line [format "%-15s %7d %14s" [unit_name $unit] [llength $points] [format "%.1f, %.1f" {*}[mean $points]]]
  if {[llength $macro_points] > 0} {
    set macro_centre [mean $macro_points]
    append line [format " %14s %9.1f" [format "%.1f, %.1f" {*}$macro_centre] [distance [mean $points] $macro_centre]]
  }
  puts $report $line
}

# Pins go to the unit most of their net's cells belong to. Scan and test pins
# join every unit's flops, so they are left out.
set pin_groups [dict create]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$net getSigType] in {POWER GROUND} || [regexp {^(scan_|test_mode)} [$port getName]]} {
    continue
  }
  set votes [dict create]
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[dict exists $label $name]} {
      dict incr votes [dict get $label $name]
    }
  }
  set best -1
  set best_count 0
  dict for {unit count} $votes {
    if {$count > $best_count} { set best $unit; set best_count $count }
  }
  if {$best >= 0} {
    dict lappend pin_groups [list $best [edge_of $port]] [centre [$port getBBox]]
  }
}
puts $report ""
puts $report "PINS BY UNIT AND EDGE (um, Manhattan distance from the unit centroid)"
puts $report [format "%-15s %-6s %5s %14s %9s" unit edge pins centroid to_unit]
foreach group [lsort -integer -index 0 [dict keys $pin_groups]] {
  lassign $group unit edge
  set points [dict get $pin_groups $group]
  puts $report [format "%-15s %-6s %5d %14s %9.1f" [unit_name $unit] $edge [llength $points] \
    [format "%.1f, %.1f" {*}[mean $points]] [distance [dict get $unit_centre $unit] [mean $points]]]
}

# Nets that join exactly two units, or a unit and one edge's pins, and every
# net of 80 um or more by the units and edges it joins
set pair_count [dict create]
set pair_length [dict create]
set pair_longest [dict create]
set long_count [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 64} {
    continue
  }
  set ends {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[dict exists $label $name]} {
      lappend ends [unit_name [dict get $label $name]]
    }
  }
  foreach port [$net getBTerms] {
    lappend ends "[edge_of $port] pins"
  }
  set ends [lsort -unique $ends]
  set box [$net getTermBBox]
  set length [expr {([$box dx] + [$box dy]) / double($dbu)}]
  if {$length >= 80.0 && [llength $ends] > 0} {
    dict incr long_count [join $ends " - "]
  }
  if {[llength $ends] != 2} {
    continue
  }
  set pair [join $ends " - "]
  if {![dict exists $pair_count $pair]} {
    dict set pair_count $pair 0
    dict set pair_length $pair 0.0
    dict set pair_longest $pair 0.0
  }
  dict incr pair_count $pair
  dict set pair_length $pair [expr {[dict get $pair_length $pair] + $length}]
  if {$length > [dict get $pair_longest $pair]} {
    dict set pair_longest $pair $length
  }
}
puts $report ""
puts $report "NETS BETWEEN TWO ENDS (half-perimeter of the pins' box, um)"
puts $report [format "%-32s %7s %8s %8s %10s" ends nets mean longest total]
set rows {}
dict for {pair count} $pair_count {
  set total [dict get $pair_length $pair]
  lappend rows [list $pair $count [expr {$total / $count}] [dict get $pair_longest $pair] $total]
}
foreach row [lsort -real -decreasing -index 4 $rows] {
  puts $report [format "%-32s %7d %8.1f %8.1f %10.0f" {*}$row]
}
# Signal nets on each macro
puts $report ""
puts $report "MACRO NETS (half-perimeter of the pins' box, um)"
puts $report [format "%-28s %14s %5s %8s %8s" macro centre nets mean longest]
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set count 0
  set total 0.0
  set longest 0.0
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 64} {
      continue
    }
    set box [$net getTermBBox]
    set length [expr {([$box dx] + [$box dy]) / double($dbu)}]
    incr count
    set total [expr {$total + $length}]
    set longest [expr {max($longest, $length)}]
  }
  puts $report [format "%-28s %14s %5d %8.1f %8.1f" [$macro getName] \
    [format "%.1f, %.1f" {*}[dict get $position [$macro getName]]] $count [expr {$count ? $total / $count : 0}] $longest]
}

puts $report ""
puts $report "NETS OF 80 UM OR MORE"
puts $report [format "%-40s %7s" ends nets]
foreach {ends count} [lsort -stride 2 -index 1 -integer -decreasing $long_count] {
  puts $report [format "%-40s %7d" $ends $count]
}
close $report

# PICTURE
# Macros are left unhighlighted, so the gui draws them as outlines, and each
# gets its short name. Group 5 is too close to the ingress green, so the buffer
# takes group 7.
set groups {0 1 2 3 4 7}
set colours {green yellow cyan magenta red blue}

proc draw_units {} {
  global label groups colours unit_names macros position block dbu
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true
  dict for {name unit} $label {
    if {$unit >= 0 && ![string match "*.u_macro" $name]} {
      gui::highlight_inst $name [lindex $groups $unit]
    }
  }
  foreach macro $macros {
    lassign [dict get $position [$macro getName]] x y
    gui::add_label $x $y [lindex [split [$macro getName] .] end-1] center white 9
  }

  set die [$block getDieArea]
  set step [expr {double([$die dx]) / $dbu / 6}]
  foreach unit {0 1 2 3 4 5} {
    gui::add_label [expr {($unit + 0.5) * $step}] [expr {double([$die yMax]) / $dbu + 4}] \
      [lindex $unit_names $unit] center [lindex $colours $unit] 14
  }
  save_image -resolution 0.2 $::env(UNIT_PNG)
}

gui::show draw_units false
