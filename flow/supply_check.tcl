set block [ord::get_db_block]

# Every supply pin of every instance must sit on a supply net of its own kind.
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "supply check: [llength $unconnected] supply pins are unconnected, first [lrange $unconnected 0 9]"
}

# Before legalisation the cells still sit at the origin, beside their loads or
# off their rows, so only the grid and the fixed cells are traced then.
set stage_args {}
if {[info exists ::env(PLACE_CHECK_LEGAL)] && !$::env(PLACE_CHECK_LEGAL)} {
  set stage_args -floorplanning
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    set stage_args -floorplanning
    break
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net {*}$stage_args
}
puts "Supply check: every supply pin connected, grid of VDD and VSS connected"
