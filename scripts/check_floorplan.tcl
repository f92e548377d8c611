set project [file normalize [file join [file dirname [info script]] ..]]
set failures 0

proc verdict {ok item text} {
  global failures
  if {$ok} {
    puts [format "PASS  %-18s %s" $item $text]
  } else {
    puts [format "FAIL  %-18s %s" $item $text]
    incr failures
  }
}

proc flow_setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    error "check_floorplan: flow/config.mk sets no $name"
  }
  return [dict get $settings $name]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# DATABASE AND FLOW SETTINGS
if {[ord::get_db_block] eq "NULL"} {
  if {![info exists ::env(CHECK_FLOORPLAN_ODB)]} {
    puts "FAIL  database           no database: pass -db PLACED.odb or set CHECK_FLOORPLAN_ODB"
    exit 2
  }
  read_db $::env(CHECK_FLOORPLAN_ODB)
}
set block [ord::get_db_block]

set settings {}
set config [open $project/flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

# UTILISATION
# Cells, taps and macros over the core, against the plan's 53%.
set target 53.0
set tolerance 5.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilisation [expr {100.0 * $cell_area / $core_area}]
verdict [expr {abs($utilisation - $target) <= $tolerance}] utilisation \
  [format "%.1f%% of the %.0f um2 core, target %.0f%% within %.0f points" $utilisation $core_area $target $tolerance]

set density [flow_setting PLACE_DENSITY]
verdict [expr {$density >= $target / 100.0 && $density <= ($target + 10.0) / 100.0}] density \
  "PLACE_DENSITY $density against the 53% target"

# MACROS AND KEEP-OUTS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] $inst
  }
}
verdict [expr {[dict size $macros] == 11}] macros "[dict size $macros] macros, 11 planned"

lassign [flow_setting MACRO_PLACE_HALO] halo_x halo_y
set missing {}
set intruders {}
dict for {name inst} $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [microns [$halo xMin]] < $halo_x - 0.001 || [microns [$halo xMax]] < $halo_x - 0.001 ||
      [microns [$halo yMin]] < $halo_y - 0.001 || [microns [$halo yMax]] < $halo_y - 0.001} {
    lappend missing $name
    continue
  }
  set box [$inst getBBox]
  set left [expr {[$box xMin] - [$halo xMin]}]
  set bottom [expr {[$box yMin] - [$halo yMin]}]
  set right [expr {[$box xMax] + [$halo xMax]}]
  set top [expr {[$box yMax] + [$halo yMax]}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $right && $left < [$row_box xMax] && [$row_box yMin] < $top && $bottom < [$row_box yMax]} {
      lappend intruders "row [$row getName] in the keep-out of $name"
    }
  }
}
# Cells are judged once legalised. After global placement alone (the quick CI
# build) they may still overlap a halo, and the cut rows keep them out later.
set cells_legal [expr {![info exists ::env(PLACE_CHECK_LEGAL)] || $::env(PLACE_CHECK_LEGAL)}]
foreach inst [$block getInsts] {
  if {!$cells_legal || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  dict for {name macro} $macros {
    set halo [$macro getHalo]
    if {$halo eq "NULL"} {
      continue
    }
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] + [$halo xMax] && [$macro_box xMin] - [$halo xMin] < [$box xMax] &&
        [$box yMin] < [$macro_box yMax] + [$halo yMax] && [$macro_box yMin] - [$halo yMin] < [$box yMax]} {
      lappend intruders "[$inst getName] in the keep-out of $name"
    }
  }
}
verdict [expr {![llength $missing]}] halos \
  [expr {[llength $missing] ? "no halo of $halo_x x $halo_y um on: $missing" : "every macro has a halo of at least $halo_x x $halo_y um"}]
verdict [expr {![llength $intruders]}] keep-outs \
  [expr {[llength $intruders] ? "[llength $intruders] intrusions, first: [lrange $intruders 0 2]" : $cells_legal ? "no row or cell inside a macro keep-out" : "no row inside a macro keep-out; cells not yet legalised"}]

# BUFFER ROW
# Nine upright buffer macros in one row along the south edge, u_wb8 fifth
# from the west. Each pair is mirrored so that both pin edges face the
# channel between them.
proc wrapper_macro {wrapper} {
  global macros
  set found {}
  dict for {name inst} $macros {
    if {[regexp "(^|\[./\])${wrapper}\[./\]" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    return NULL
  }
  return [lindex $found 0]
}

# The side of the macro that holds its signal pins, from the pins' shapes.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  if {!$count} {
    return none
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set width [expr {[$box xMax] - [$box xMin]}]
  set mean [expr {$sum / $count}]
  if {$mean < $centre - 0.4 * $width} {
    return west
  } elseif {$mean > $centre + 0.4 * $width} {
    return east
  }
  return mixed
}

set row {}
set problems {}
foreach word {0 1 2 3 4 5 6 7 8} {
  set inst [wrapper_macro u_wb$word]
  if {$inst eq "NULL"} {
    lappend problems "no single macro under u_wb$word"
    continue
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend problems "u_wb$word is turned ([$inst getOrient])"
  }
  set box [$inst getBBox]
  if {[$box getDY] <= [$box getDX]} {
    lappend problems "u_wb$word is not upright"
  }
  dict set row $word $inst
}
if {[dict size $row] == 9} {
  set bottoms [lsort -unique [lmap word [dict keys $row] { [[dict get $row $word] getBBox] yMin }]]
  if {[llength $bottoms] != 1} {
    lappend problems "the buffer macros are not in one row"
  }
  set lowest [tcl::mathfunc::min {*}[lmap name [dict keys $macros] { [[dict get $macros $name] getBBox] yMin }]]
  if {[lindex $bottoms 0] != $lowest} {
    lappend problems "the buffer row is not the southmost"
  }
  set order [lmap entry [lsort -integer -index 1 [lmap word [dict keys $row] { list $word [[[dict get $row $word] getBBox] xMin] }]] { lindex $entry 0 }]
  if {[lindex $order 4] != 8} {
    lappend problems "u_wb8 is not in the middle (west to east: $order)"
  }
  foreach {west east} {0 1 2 3 4 5 6 7} {
    set west_inst [dict get $row $west]
    set east_inst [dict get $row $east]
    if {[[$west_inst getBBox] xMax] > [[$east_inst getBBox] xMin]} {
      lappend problems "u_wb$west is not west of u_wb$east"
    }
    if {[pin_edge $west_inst] ne "east" || [pin_edge $east_inst] ne "west"} {
      lappend problems "pair u_wb$west/u_wb$east: pins face [pin_edge $west_inst] and [pin_edge $east_inst], not their channel"
    }
    if {[$west_inst getOrient] eq [$east_inst getOrient]} {
      lappend problems "pair u_wb$west/u_wb$east is not mirrored"
    }
  }
}
verdict [expr {![llength $problems]}] orientation \
  [expr {[llength $problems] ? [join $problems "; "] : "nine upright buffer macros in the south row, u_wb8 in the middle, four mirrored pairs facing their channels"}]

# PIN SIDES
# Every port on its edge, the snoop quadrants in order along the north edge,
# and each data word in the column of its buffer macro.
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
proc port_side {port} {
  set box [$port getBBox]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
proc planned_side {name} {
  switch -glob $name {
    req_* - cpl_* - home_up - home_drained - clk_home - rst_home_n { return west }
    snp_* { return north }
    dat_* { return south }
    scan_* - test_mode { return east }
  }
  return unknown
}

set wrong {}
set ports 0
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set name [$port getName]
  if {[$port getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend wrong "$name unplaced"
    continue
  }
  set side [port_side $port]
  if {$side ne [planned_side $name]} {
    lappend wrong "$name on $side, planned [planned_side $name]"
  }
}
verdict [expr {![llength $wrong]}] pin-sides \
  [expr {[llength $wrong] ? "[llength $wrong] of $ports ports misplaced: [lrange $wrong 0 4]" : "all $ports signal ports on their planned edges"}]

set wrong {}
set middle [expr {$die_height / 2.0}]
foreach name {clk_home rst_home_n} {
  set box [[$block findBTerm $name] getBBox]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {abs($y - $middle) > 0.1 * $die_height} {
    lappend wrong "$name at y $y um"
  }
}
set quarter [expr {$die_width / 4.0}]
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[regexp {^snp_(prb|rsp)([0-3])_} $name -> kind quadrant]} {
    set box [$port getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$x < $quadrant * $quarter || $x > ($quadrant + 1) * $quarter} {
      lappend wrong "$name at x $x um, outside quadrant $quadrant"
    }
  }
  if {[regexp {^dat_(in|out)_data\[([0-9]+)\]$} $name -> direction bit]} {
    set word [expr {$bit < 512 ? $bit / 64 : ($bit - 512) / 8}]
    set inst [wrapper_macro u_wb$word]
    if {$inst eq "NULL"} {
      continue
    }
    set column_width [expr {[microns [$core dx]] / 9.0}]
    set macro_box [$inst getBBox]
    set column [expr {int(([microns [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]] - [microns [$core xMin]]) / $column_width)}]
    set column_left [expr {[microns [$core xMin]] + $column * $column_width}]
    set box [$port getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$x < $column_left || $x > $column_left + $column_width} {
      lappend wrong "$name at x $x um, outside the column of u_wb$word"
    }
  }
}
verdict [expr {![llength $wrong]}] pin-order \
  [expr {[llength $wrong] ? "[llength $wrong] misplaced: [lrange $wrong 0 4]" : "clock and reset mid-west, quadrants west to east, each data word under its macro column"}]

# ROUTING LAYERS
# Signals route on M2 to M7, so every signal pin must lie on those layers.
set lowest [flow_setting MIN_ROUTING_LAYER]
set highest [flow_setting MAX_ROUTING_LAYER]
set allowed {}
set inside 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] eq $lowest} {
    set inside 1
  }
  if {$inside} {
    lappend allowed [$layer getName]
  }
  if {[$layer getName] eq $highest} {
    set inside 0
  }
}
set wrong {}
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ni $allowed} {
        lappend wrong "[$port getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
# On a routed database every wire of a signal net is read too. Pin access
# drops to M1 at the cells' pins, so a layer below the range counts only where
# a wire runs along it, and one above it counts anywhere.
set above {}
set past 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} { continue }
  if {$past} { lappend above [$layer getName] }
  if {[$layer getName] eq $highest} { set past 1 }
}
set path_opcodes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set via_opcodes [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
set point_opcodes [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set routed 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  incr routed
  $decoder begin $wire
  set layer ""
  set last ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $path_opcodes || $opcode in $via_opcodes} {
      set layer [[$decoder getLayer] getName]
      if {$opcode in $path_opcodes} { set last "" }
      if {$layer in $above} {
        lappend wrong "[$net getName] reaches $layer"
        break
      }
    } elseif {$opcode in $point_opcodes} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $point ne $last && $layer ni $allowed} {
        lappend wrong "[$net getName] runs on $layer"
        break
      }
      set last $point
    }
  }
}
verdict [expr {$lowest eq "M2" && $highest eq "M7" && ![llength $wrong]}] routing-layers \
  [expr {[llength $wrong] ? "[llength $wrong] problems: [lrange $wrong 0 4]" : "signals on $lowest to $highest ($allowed), every signal pin and the wires of $routed routed nets on them"}]

# SCAN CHAINS
# Each chain is traced from scan_in[i] through buffers and inverters, SI to
# QN, until it reaches scan_out[i].
# The scan inputs and scan_out ports that a net reaches through buffers and
# inverters. Functional loads on the same nets are passed over.
proc next_stage {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "SDFH*" $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    foreach port [$net getBTerms] {
      if {[string match "scan_out*" [$port getName]]} {
        lappend found [list port $port]
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set lengths {}
set problems {}
set visited 0
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  set end ""
  while {$end eq ""} {
    set stages [next_stage $net]
    if {[llength $stages] != 1} {
      set end "a fork or dead end after $length flops"
      break
    }
    lassign [lindex $stages 0] kind object
    switch $kind {
      flop {
        incr length
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL" || $length > $scan_flops} {
          set end "a dead end after $length flops"
        }
      }
      port {
        set end [$object getName]
      }
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend problems "chain $chain ends at $end"
  }
  lappend lengths $length
  incr visited $length
}
if {[llength $lengths] == 16} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$shortest == 0 || $longest > 1.10 * $shortest} {
    lappend problems "lengths $shortest to $longest differ by more than 10%"
  }
  if {$visited != $scan_flops} {
    lappend problems "the chains hold $visited of $scan_flops scan flops"
  }
  set summary "16 chains of $shortest to $longest flops, all $scan_flops scan flops"
} else {
  set summary ""
}
verdict [expr {![llength $problems]}] scan-chains \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : $summary}]

if {$failures} {
  puts "check_floorplan: $failures items failed"
  exit 1
}
puts "check_floorplan: all items passed"
